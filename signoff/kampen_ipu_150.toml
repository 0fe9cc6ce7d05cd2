include = "signoff/kampen_ipu_150.limits.toml"
design = "eco/live/design.json"

# The ECO's build folder, and those that hold the databases of releases 1.2, 1.3 and 1.4.
[vars]
live = "build/eco/live"
fast = "build/eco/fast"
observe = "build/eco/observe"
flow = "build/flow"

# The ECO's synthesized netlist is release 1.3's (release 1.2's with the observation cones on the macro pins'
# nets) with the new register and gates of the window control added.
[files]
synth = "$live/synth_patched/kampen_ipu.v"
def = "$live/results/3_final.def"
gds = "$live/results/3_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_150.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_150.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins after the floorplan and stitched by location after global placement"

[[timing.macro_pin]]
name = ["*u_sram/A_DOUT*"]
reason = "the SRAM view gives A_DOUT a max_capacitance of 6.4e-14 pF, which no wire meets; the pin's own tables reach 0.064 pF"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge", "u_reset_reg.stage_two"]
modes = ["func"]
reason = "the request enters clk through u_request_sync, the acknowledge returns to reg_clk through u_acknowledge_sync, and the reg_clk reset reaches the clk side as data through u_port_reset_sync"

# The held address and data drive the port's outputs straight, so the netlist names their flops after those
# outputs (access_address, access_write_data).
[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write_data", "u_register_port.hold_write"]
modes = ["func"]
reason = "the held fields are loaded with the request and stay still until its acknowledge; clk reads them only once u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
to = ["u_register_port.reg_rdata"]
modes = ["func"]
reason = "read_hold is loaded before the acknowledge rises, and reg_clk takes it into reg_rdata only once u_acknowledge_sync has passed the acknowledge"

# In capture, scan_mode hands both resets to the flops past their synchronizers and the mode holds them
# inactive, so only the register port's handshake crosses between the clocks there.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
modes = ["capture"]
reason = "the request enters clk through u_request_sync and the acknowledge returns to reg_clk through u_acknowledge_sync, as in the functional mode"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_address", "u_register_port.access_write_data", "u_register_port.hold_write"]
modes = ["capture"]
reason = "the held fields are loaded with the request and stay still until its acknowledge; clk reads them only once u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
to = ["u_register_port.reg_rdata"]
modes = ["capture"]
reason = "read_hold is loaded before the acknowledge rises, and reg_clk takes it into reg_rdata only once u_acknowledge_sync has passed the acknowledge"

# The chip's TopMetal2 feeds each TopMetal1 strap at both of its ends, along the block's north and south
# edges. These are the fewest feed points that the chip grid gives, so the drop found here bounds the real one.
[power]
mode = "func"
# the workload with the bench clocked at 150 MHz, so that the data nets switch at the grade's rate
workload = "test=workload +period_ns=6.667"
sources.VDD = [
  ["TopMetal1", 85.68, 5.0], ["TopMetal1", 85.68, 1321.78], ["TopMetal1", 186.48, 5.0], ["TopMetal1", 186.48, 1321.78],
  ["TopMetal1", 287.28, 5.0], ["TopMetal1", 287.28, 1321.78], ["TopMetal1", 388.08, 5.0], ["TopMetal1", 388.08, 1321.78],
  ["TopMetal1", 488.88, 5.0], ["TopMetal1", 488.88, 1321.78], ["TopMetal1", 589.68, 5.0], ["TopMetal1", 589.68, 1321.78],
  ["TopMetal1", 690.48, 5.0], ["TopMetal1", 690.48, 1321.78], ["TopMetal1", 791.28, 5.0], ["TopMetal1", 791.28, 1321.78],
  ["TopMetal1", 892.08, 5.0], ["TopMetal1", 892.08, 1321.78], ["TopMetal1", 992.88, 5.0], ["TopMetal1", 992.88, 1321.78],
  ["TopMetal1", 1093.68, 5.0], ["TopMetal1", 1093.68, 1321.78], ["TopMetal1", 1194.48, 5.0], ["TopMetal1", 1194.48, 1321.78],
  ["TopMetal1", 1295.28, 5.0], ["TopMetal1", 1295.28, 1321.78], ["TopMetal1", 1396.08, 5.0], ["TopMetal1", 1396.08, 1321.78],
  ["TopMetal1", 1496.88, 5.0], ["TopMetal1", 1496.88, 1321.78], ["TopMetal1", 1597.68, 5.0], ["TopMetal1", 1597.68, 1321.78],
  ["TopMetal1", 1698.48, 5.0], ["TopMetal1", 1698.48, 1321.78], ["TopMetal1", 1799.28, 5.0], ["TopMetal1", 1799.28, 1321.78],
  ["TopMetal1", 1900.08, 5.0], ["TopMetal1", 1900.08, 1321.78], ["TopMetal1", 2000.88, 5.0], ["TopMetal1", 2000.88, 1321.78],
  ["TopMetal1", 2101.68, 5.0], ["TopMetal1", 2101.68, 1321.78],
]
sources.VSS = [
  ["TopMetal1", 35.28, 5.0], ["TopMetal1", 35.28, 1321.78], ["TopMetal1", 136.08, 5.0], ["TopMetal1", 136.08, 1321.78],
  ["TopMetal1", 236.88, 5.0], ["TopMetal1", 236.88, 1321.78], ["TopMetal1", 337.68, 5.0], ["TopMetal1", 337.68, 1321.78],
  ["TopMetal1", 438.48, 5.0], ["TopMetal1", 438.48, 1321.78], ["TopMetal1", 539.28, 5.0], ["TopMetal1", 539.28, 1321.78],
  ["TopMetal1", 640.08, 5.0], ["TopMetal1", 640.08, 1321.78], ["TopMetal1", 740.88, 5.0], ["TopMetal1", 740.88, 1321.78],
  ["TopMetal1", 841.68, 5.0], ["TopMetal1", 841.68, 1321.78], ["TopMetal1", 942.48, 5.0], ["TopMetal1", 942.48, 1321.78],
  ["TopMetal1", 1043.28, 5.0], ["TopMetal1", 1043.28, 1321.78], ["TopMetal1", 1144.08, 5.0], ["TopMetal1", 1144.08, 1321.78],
  ["TopMetal1", 1244.88, 5.0], ["TopMetal1", 1244.88, 1321.78], ["TopMetal1", 1345.68, 5.0], ["TopMetal1", 1345.68, 1321.78],
  ["TopMetal1", 1446.48, 5.0], ["TopMetal1", 1446.48, 1321.78], ["TopMetal1", 1547.28, 5.0], ["TopMetal1", 1547.28, 1321.78],
  ["TopMetal1", 1648.08, 5.0], ["TopMetal1", 1648.08, 1321.78], ["TopMetal1", 1748.88, 5.0], ["TopMetal1", 1748.88, 1321.78],
  ["TopMetal1", 1849.68, 5.0], ["TopMetal1", 1849.68, 1321.78], ["TopMetal1", 1950.48, 5.0], ["TopMetal1", 1950.48, 1321.78],
  ["TopMetal1", 2051.28, 5.0], ["TopMetal1", 2051.28, 1321.78],
]

# FROZEN
# Release 1.4's layout, to which the ECO only adds cells on free sites: the window control's new register,
# its gates and a clock leaf buffer of its own on the branch of its neighbour's leaf.
[frozen]
start = "$fast/results/3_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_window_control.live_cut$_DFF_PP0_", "eco_live_clock_leaf"]
reason = "the new register is a new sink of the clock tree, on a new leaf buffer, since every leaf already drives eight registers"

# FAULTS
# The self-check field loaded outside a start command, which only the assertions of the 150 MHz grade see.
[[fault]]
patch = "tests/faults/check_bit_outside_start.patch"
build = "make live-source"
fails = "bench:run/test=registers"
