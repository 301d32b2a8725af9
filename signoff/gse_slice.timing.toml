# modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/gse_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gse_slice/mbist.sdc"]

# scan pins in shift, the top's 4.5 ns outside and up to 0.5 ns of wire to the slice
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan_en in shift, with the same budget; held at 0 in the other modes
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# every other pin, with a spine register at most about 160 um of wire away
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

# one clock, so only the straps are listed
[[crossing]]
scheme = "static"
from = ["bist_mode", "test_mode"]
reason = "test straps that hold one value for a whole run, set by case analysis in every mode"
