set good $::env(SPARES_GOOD_ODB)
set plan $::env(SPARES_PLAN)
set folder $::env(SPARES_TEST)
file mkdir $folder
set cases [open $folder/cases.txt w]
set readme [open $folder/README w]
puts $readme "Written by tests/cases/spares/make_databases.tcl from $good and $plan. Do not edit."
close $readme

# Each case reads the good database into its own database object, breaks
# one thing and writes it. cases.txt gives each case's database, plan and
# used spares, the status that the census must return and a line that its
# report must hold.
proc add_case {name status expected body {used ""}} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::good
  set ::db $db
  set ::block [[$db getChip] getBlock]
  uplevel #0 $body
  odb::write_db $db $::folder/$name.odb
  odb::dbDatabase_destroy $db
  puts $::cases "$name|$name.odb|$::plan|$used|$status|$expected"
}

# Don't-touch blocks every edit of a spare, so it is cleared around the edit.
proc edit {objects body} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects {
    $object setDoNotTouch 1
  }
}
proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::good"
  }
  return $inst
}
proc first_load {pattern pin} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "no $pattern with its $pin connected in $::good"
}

# A FIRM instance cannot be moved, so it is moved as PLACED by one site.
proc shift {inst} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  $inst setPlacementStatus FIRM
}

# GOOD DATABASE
add_case good 0 PASS {}

# PLACE AND MASTER
add_case moved 1 "spare_g05_nor2 is at" {
  shift [inst spare_g05_nor2]
}
add_case turned 1 "spare_g06_or4 is oriented" {
  set inst [inst spare_g06_or4]
  $inst setPlacementStatus PLACED
  $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R180"}]
  $inst setPlacementStatus FIRM
}
add_case master 1 "spare_g07_inv1 is a INVx1_ASAP7_75t_R, the plan has INVx1_ASAP7_75t_L" {
  set inst [inst spare_g07_inv1]
  edit $inst {
    $inst swapMaster [$db findMaster INVx1_ASAP7_75t_R]
  }
}
add_case placed 1 "spare_g08_aoi21 is PLACED, not FIRM" {
  [inst spare_g08_aoi21] setPlacementStatus PLACED
}
add_case touchable 1 "spare_g09_xnor2 has lost don't-touch" {
  [inst spare_g09_xnor2] setDoNotTouch 0
}

# TIES AND OUTPUTS
add_case untied 1 "spare_g10_nand2/A is on no net, not spare_g10_high" {
  set inst [inst spare_g10_nand2]
  edit [list $inst [$block findNet spare_g10_high]] {
    [$inst findITerm A] disconnect
  }
}
add_case loaded 1 "spare_g11_buf2/Y drives spare_test_load" {
  set inst [inst spare_g11_buf2]
  set load [first_load INVx1_* A]
  set net [odb::dbNet_create $block spare_test_load]
  $load disconnect
  $load connect $net
  edit $inst {
    [$inst findITerm Y] connect $net
  }
}
add_case outside 1 "spare_g02_high reaches" {
  set net [$block findNet spare_g02_high]
  set load [first_load NAND2x1_* B]
  edit $net {
    $load disconnect
    $load connect $net
  }
}

# GROUP MEMBERS
add_case missing 1 "spare_g15_xor2 is missing" {
  set inst [inst spare_g15_xor2]
  edit [$block findNet spare_g15_low] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
add_case extra 1 "spare_g15_inv3 (INVx1_ASAP7_75t_L) is not in the plan" {
  set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] spare_g15_inv3]
  $inst setLocation 100000 20000
  $inst setPlacementStatus FIRM
}

# SCAN AND CLOCK
add_case chain 1 "spare_g12_flop is on a scan chain, its SI is driven from scan_in\[0\]" {
  set inst [inst spare_g12_flop]
  edit [$block findNet spare_g12_low] {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect [[$block findBTerm {scan_in[0]}] getNet]
  }
}
add_case clock 1 "spare_g20_buf4/A is on the clock net" {
  set inst [inst spare_g20_buf4]
  edit [list $inst [$block findNet spare_g20_low]] {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect [[$block findBTerm clk] getNet]
  }
}

# USED SPARES
# A used spare may be rewired but must stay where the plan put it.
add_case used_rewired 0 PASS {
  set inst [inst spare_g11_buf2]
  set load [first_load INVx1_* A]
  set net [odb::dbNet_create $block spare_test_load]
  $load disconnect
  $load connect $net
  edit $inst {
    [$inst findITerm Y] connect $net
  }
} spare_g11_buf2
add_case used_moved 1 "spare_g05_nor2 is at" {
  shift [inst spare_g05_nor2]
} spare_g05_nor2

# PLAN FILES
# Line 3 of the broken plan has its commas turned into semicolons.
set file [open $plan]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $folder/broken.csv w]
puts $file [join [lreplace $lines 2 2 [string map {, ;} [lindex $lines 2]]] \n]
close $file
file delete $folder/absent.csv
puts $cases "no_plan|good.odb|$folder/absent.csv||2|cannot run, no plan $folder/absent.csv"
puts $cases "broken_plan|good.odb|$folder/broken.csv||2|cannot run, $folder/broken.csv line 3 cannot be read"
close $cases
