include = ["signoff/farad_mle.limits.toml", "signoff/farad_mle.$variant.toml"]
name = "farad_mle-$variant"
design = "$design"

[vars]
variant = "base"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/farad_mle.func.sdc"]
vars = { CLOCK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/farad_mle.shift.sdc"]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "scan_mode hands both reset pins straight to the logic in test modes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset pin meets its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_port.u_ctl_port.request_reg"]
modes = ["func", "shift"]
reason = "the command request is a level that the core samples through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_port.u_core_cmd.core_acknowledge_reg", "u_table_port.u_core_cmd.core_abort_reg",
        "u_table_port.u_core_cmd.core_active_reg", "u_table_port.u_core_cmd.error_flag_reg",
        "u_table_port.u_core_cmd.error_notice_reg", "u_reset_sync.sync_stage2_reg"]
modes = ["func", "shift"]
reason = "the core's handshake levels, error flag, error notice and reset state reach the control side through two flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_port.u_error_notice_sync.sync_stage2_reg"]
modes = ["func", "shift"]
reason = "the control side's copy of the error notice goes back to the core as a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.u_ctl_port.stage_words*", "u_table_port.u_ctl_port.stage_address*",
        "u_table_port.u_ctl_port.stage_table*", "u_table_port.u_ctl_port.inject_*",
        "u_table_port.u_ctl_port.command_*"]
modes = ["func", "shift"]
reason = "the staging fields are held while the request is up, and the core loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.u_core_cmd.readback_data*", "u_table_port.u_core_cmd.sec_snapshot*",
        "u_table_port.u_core_cmd.ded_snapshot*", "u_table_port.u_core_cmd.error_snapshot*"]
modes = ["func", "shift"]
reason = "the read-back and snapshot registers change only while the command is busy, and the control side reads them only once the synchronized acknowledge has ended it"
