diff --git a/model/farad_mle_model.py b/model/farad_mle_model.py
index 23b52db..0adb327 100644
--- a/model/farad_mle_model.py
+++ b/model/farad_mle_model.py
@@ -31,6 +31,9 @@ ENTRIES_PER_BUCKET = 4
 BANK_WORDS = 256
 COUNTER_LIMIT = 0xFFFF
 
+# From release 1.3, a winner with this interface passes every ingress interface.
+ANY_IIF = 1023
+
 
 def parity(value):
     return value.bit_count() & 1
@@ -287,6 +290,12 @@ def group_in_range(group):
     return group >> 28 == 0xE
 
 
+def rpf_action(iif, winner_iif, rpf_punt):
+    if iif == winner_iif or winner_iif == ANY_IIF:
+        return ACTION_PASS
+    return ACTION_PUNT if rpf_punt else ACTION_DROP
+
+
 @dataclasses.dataclass
 class Response:
     rlp: int
@@ -444,10 +453,7 @@ class Engine:
         return None
 
     def _hit(self, trace, hit_class, entry_iif, rlp, rpf_punt, iif):
-        if iif == entry_iif:
-            action = ACTION_PASS
-        else:
-            action = ACTION_PUNT if rpf_punt else ACTION_DROP
+        action = rpf_action(iif, entry_iif, rpf_punt)
         return Response(rlp, hit_class, action, trace.corrected, False, trace.reads)
 
     def _miss(self, trace):
@@ -588,11 +594,7 @@ class RouteTable:
             hit_class = CLASS_STAR
         if winner is None:
             return miss
-        if iif == winner.iif:
-            action = ACTION_PASS
-        else:
-            action = ACTION_PUNT if winner.rpf_punt else ACTION_DROP
-        return winner.rlp, hit_class, action
+        return winner.rlp, hit_class, rpf_action(iif, winner.iif, winner.rpf_punt)
 
 
 # TABLE BUILDER
diff --git a/model/make_cases.py b/model/make_cases.py
index 7834279..1f12278 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import collections
+import dataclasses
 import pathlib
 import random
 import sys
@@ -303,6 +304,7 @@ class Case:
         self.responses = []
         self.counters = None
         self.notes = []
+        self.intended = {}
 
     def memory(self):
         engine = model.Engine(self.entries_per_bucket)
@@ -344,6 +346,11 @@ def workload_case():
         pairs.add((rng.choice(sources), rng.choice(groups)))
     routes = [random_route(rng, s, g) for s, g in sorted(pairs)]
     stars = [random_star(rng, g) for g in groups if rng.random() < 0.4]
+
+    # Every 16th (S,G) route and every 4th (*,G) route accept any interface.
+    # They are changed after the draws, so the rest of the case stays as in 1.2.
+    routes = [dataclasses.replace(r, iif=model.ANY_IIF) if n % 16 == 0 else r for n, r in enumerate(routes)]
+    stars = [dataclasses.replace(s, iif=model.ANY_IIF) if n % 4 == 0 else s for n, s in enumerate(stars)]
     route_table, table_set, placed = build_fitting(routes, stars)
     case = Case("workload", table_set, route_table)
     case.notes.append(f"{len(placed)} of {len(routes)} (S,G) routes placed")
@@ -739,6 +746,148 @@ def small_case():
     return case
 
 
+# WILDCARD INTERFACE
+
+# All ones, and the two values one bit short of it at either end.
+WILDCARD_KINDS = [(model.ANY_IIF, False), (model.ANY_IIF, True), (0x3FE, False), (0x3FE, True),
+                  (0x1FF, False), (0x1FF, True)]
+
+
+def interface_values(rng, iif):
+    values = [model.ANY_IIF, 0] + ([iif] if iif != model.ANY_IIF else [])
+    while len(values) < 5 - (iif == model.ANY_IIF):
+        value = rng.getrandbits(10)
+        if value not in values:
+            values.append(value)
+    return values
+
+
+def rpf_expected(iif, winner_iif, rpf_punt):
+    if iif == winner_iif or winner_iif == model.ANY_IIF:
+        return model.ACTION_PASS
+    return model.ACTION_PUNT if rpf_punt else model.ACTION_DROP
+
+
+def wildcard_case():
+    rng = random.Random(0x5707)
+    route_table, table_set = compact_route_set(rng, 2, {(0, 0): 170, (0, 1): 20, (1, 0): 20, (1, 1): 20},
+                                               star_share=0.5)
+    sampler = Sampler(rng, route_table)
+    placement = table_set.placement
+    engine = model.Engine(table_set.entries_per_bucket)
+    for (table, address), data in table_set.words.items():
+        engine.write(table, address, data)
+
+    def reads(source, group):
+        source_address = sampler.address(source) if source else sampler.inside(SOURCE_HOLE)
+        return {(t, a) for t, a, _ in engine.lookup(source_address, sampler.address(group), 0).reads}
+
+    def home(route):
+        return placement[(route.source, route.group)][:2]
+
+    visible = [r for r in route_table.routes if sampler.visible(r.source) and sampler.visible(r.group)]
+    by_bank = collections.defaultdict(list)
+    for route in visible:
+        by_bank[home(route)[0]].append(route)
+    own_stars = [s for s in route_table.stars if sampler.visible(s.group)]
+
+    # Double-bit errors go into one W0 word, one O1 word and one GR word,
+    # each holding a wildcard. Every other chosen route reads none of them.
+    error_routes = [rng.choice(by_bank[model.WAYS[0]]), rng.choice(by_bank[model.OVERFLOWS[1]])]
+    error_star = rng.choice(own_stars)
+    poisoned = {home(r): r for r in error_routes}
+    poisoned[(model.GROUP_RESULT, table_set.group_result[error_star.group])] = error_star
+
+    def clean(source, group):
+        return not reads(source, group) & poisoned.keys()
+
+    changed = {(r.source, r.group): (model.ANY_IIF, False) for r in error_routes}
+    chosen = []
+    for table in model.WAYS + model.OVERFLOWS:
+        candidates = [r for r in by_bank[table] if r not in error_routes and clean(r.source, r.group)]
+        for route, kind in zip(rng.sample(candidates, len(WILDCARD_KINDS)), WILDCARD_KINDS):
+            changed[(route.source, route.group)] = kind
+            chosen.append(route)
+
+    # The all-ones (*,G) routes go to groups that also have a strict (S,G)
+    # route, which must still win over them.
+    strict_in = collections.defaultdict(list)
+    for route in visible:
+        if (route.source, route.group) not in changed and clean(route.source, route.group):
+            strict_in[route.group].append(route)
+    stars = [s for s in own_stars if s is not error_star and clean(None, s.group)]
+    rng.shuffle(stars)
+    stars.sort(key=lambda s: not strict_in[s.group])
+    star_changed = {error_star.group: (model.ANY_IIF, False)}
+    for star, kind in zip(stars, WILDCARD_KINDS):
+        star_changed[star.group] = kind
+    losing = [s for s in stars[:2] if strict_in[s.group]]
+    if len(losing) < 2:
+        raise RuntimeError("no strict (S,G) route beside an all-ones (*,G) route")
+
+    routes = [dataclasses.replace(r, iif=changed[(r.source, r.group)][0], rpf_punt=changed[(r.source, r.group)][1])
+              if (r.source, r.group) in changed else r for r in route_table.routes]
+    all_stars = [dataclasses.replace(s, iif=star_changed[s.group][0], rpf_punt=star_changed[s.group][1])
+                 if s.group in star_changed else s for s in route_table.stars]
+    route_table = model.RouteTable(routes, all_stars)
+    final = model.build_tables(route_table, table_set.source_label, table_set.group_label)
+    if final.placement != placement:
+        raise RuntimeError("changing interfaces moved an (S,G) entry")
+    case = Case("wildcard", final, route_table)
+
+    for word, owner in poisoned.items():
+        data = final.words[word]
+        if word[0] == model.GROUP_RESULT:
+            low = 9
+        else:
+            low = model.ENTRY_BITS * placement[(owner.source, owner.group)][2] + 17
+        case.inject.append((*word, data, model.injection_value(low, low + 1)))
+        del case.load[word]
+    case.targets = {word: "double-bit error beside a wildcard" for word in poisoned}
+
+    requests = []
+
+    def add(request, hit_class, action):
+        requests.append(request)
+        case.intended[request] = (hit_class, action)
+
+    for route in chosen:
+        iif, punt = changed[(route.source, route.group)]
+        for value in interface_values(rng, iif):
+            add((sampler.address(route.source), sampler.address(route.group), value),
+                model.CLASS_SG, rpf_expected(value, iif, punt))
+    for route in error_routes:
+        for value in interface_values(rng, model.ANY_IIF):
+            add((sampler.address(route.source), sampler.address(route.group), value),
+                model.CLASS_ERROR, model.ACTION_PUNT)
+    for value in interface_values(rng, model.ANY_IIF):
+        add((sampler.inside(SOURCE_HOLE), sampler.address(error_star.group), value),
+            model.CLASS_ERROR, model.ACTION_PUNT)
+
+    sources = sorted({r.source for r in visible})
+    for star in stars[:len(WILDCARD_KINDS)]:
+        iif, punt = star_changed[star.group]
+        unpaired = [s for s in sources if (s, star.group) not in route_table.pairs and clean(s, star.group)]
+        for value in interface_values(rng, iif):
+            for source in (None, rng.choice(unpaired)):
+                address = sampler.address(source) if source else sampler.inside(SOURCE_HOLE)
+                add((address, sampler.address(star.group), value), model.CLASS_STAR, rpf_expected(value, iif, punt))
+    for star in losing:
+        for route in strict_in[star.group]:
+            for value in interface_values(rng, route.iif):
+                add((sampler.address(route.source), sampler.address(route.group), value),
+                    model.CLASS_SG, rpf_expected(value, route.iif, route.rpf_punt))
+
+    traffic = Traffic(rng, route_table)
+    requests += [traffic.mixed(MIX) for _ in range(200)]
+    rng.shuffle(requests)
+    case.requests = with_idle_slots(rng, requests, 0.05)
+    case.notes.append(f"{len(case.intended)} requests aimed at the interface rule, "
+                      f"{len(chosen)} routes and {len(WILDCARD_KINDS)} (*,G) routes changed, "
+                      f"{sum(len(strict_in[s.group]) for s in losing)} strict routes beside all-ones (*,G)")
+    return case
+
+
 # FILES
 
 def hex_line(*fields):
@@ -970,6 +1119,11 @@ def cross_check(case):
                             f"clean gives {clean}")
     built = model.check_tables(case.table_set.words, case.entries_per_bucket)
     problems += [f"built tables: {p}" for p in built]
+    valid = [r for r in case.requests if r is not None]
+    for request, response in zip(valid, case.responses):
+        wanted = case.intended.get(request)
+        if wanted is not None and wanted != response.fields()[1:]:
+            problems.append(f"request {request}: class and action {response.fields()[1:]}, meant {wanted}")
     if case.targets:
         read = {(t, a) for r in case.responses for t, a, _ in r.reads}
         problems += [f"{purpose} word {model.TABLE_NAMES[t]}[{a}] is read by no request"
@@ -1005,6 +1159,7 @@ CASES = {
     "probe": probe_case,
     "rpf": rpf_case,
     "small": small_case,
+    "wildcard": wildcard_case,
 }
 
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0bd80cd..a206813 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,6 +9,11 @@
 model in the same file gives every expected response. All cases are built for
 ``ENTRIES_PER_BUCKET`` = 4.
 
+These are the vectors of the 1.3 revisions, in which a winner whose interface
+is 1023 passes every ``req_iif``. ``make rpf-copy`` writes the workload and
+wildcard cases again with the generator of the copy, and checks the other
+cases as they stand against its model.
+
 The folders ``eco_changes`` and ``eco_clock_spacing`` are exceptions.
 Their scripts write, at run time and into ``build/eco/test/``, the small DEF
 files on which ``make eco-test`` shows that the ECO change count passes a
@@ -145,10 +150,10 @@
 builder copies it into the result word of every longer group prefix. Labels
 are result word addresses in the workload, rpf and small cases.
 
-The random, probe and ecc cases give their prefixes labels from cosets of a
-16-label set whose pairs hash to only 16 buckets in each way. A few hundred
-entries then spill into both overflow banks, while only 64 bucket words per
-way (144 in ecc) need loading.
+The random, probe, ecc and wildcard cases give their prefixes labels from
+cosets of a 16-label set whose pairs hash to only 16 buckets in each way. A
+few hundred entries then spill into both overflow banks, while only 64
+bucket words per way (144 in ecc) need loading.
 
 Cases
 -----
@@ -162,6 +167,7 @@
 probe     892          870      912       drop, then pass, then punt
 rpf       620          236      247       drop
 small     554          400      451       drop
+wildcard  875 + 3      420      441       drop
 ========= ============ ======== ========= ==========================================================
 
 workload
@@ -173,7 +179,10 @@
    The mix is 10,025 (S,G) hits (3,145 of them in overflow), 4,540 (\*,G) hits
    (1,184 with no source result and 3,356 after an overflow probe), 2,425
    misses with no (\*,G), 1,478 with no group result and 1,532 with the group
-   outside 224/4. RPF gives 10,138 pass, 2,060 drop and 2,367 punt.
+   outside 224/4. Every 16th (S,G) route and every 4th (\*,G) route as drawn
+   has interface 1023, 191 and 26 routes in all, and 1,655 lookups win on
+   one of them, 480 with another ``req_iif``. RPF gives 10,618 pass, 1,878
+   drop and 2,069 punt.
 
 random
    32 source and 31 group prefixes, 270 (S,G) and 20 (\*,G) routes, with
@@ -228,3 +237,28 @@
    prefixes 232.0.0.0/8, 232.1.1.0/24 and 239.1.2.3/32, four (S,G) and two
    (\*,G) routes. The 400 requests mix every outcome except error, for the
    reset and register runs.
+
+wildcard
+   Tables built as in the probe case, with six routes in each of W0, W1, O0
+   and O1 and six (\*,G) routes given the interfaces and punt bits below.
+   Each is hit with ``req_iif`` 1023, 0, its own interface and two random
+   values. Each (\*,G) route is reached both from a source with no result
+   and from a source with no entry for the group. Two all-ones (\*,G) routes
+   share their groups with strict (S,G) routes, which are hit with the same
+   values and must still drop or punt. A wildcard in W0, in O1 and in GR
+   each sits in a word written through ``inject.hex`` with two bits of its
+   interface flipped, and the requests that read it must punt as errors.
+   200 requests of the mixed traffic run beside them. The generator checks
+   every aimed request's class and action against the rule as the
+   specification states it.
+
+   ========= ======== =====================================
+   interface punt bit outcome for another ``req_iif``
+   ========= ======== =====================================
+   1023      0        pass
+   1023      1        pass
+   1022      0        drop
+   1022      1        punt
+   511       0        drop
+   511       1        punt
+   ========= ======== =====================================
