include = "signoff/xtc_revb_wide.limits.toml"
# design.json with the derivative's line buffer, input unit, 256x256 wrapper
# and macros, and its flow constraints
design = "designs/xtc_revb_wide.json"

# SRAM macros, simulated with their whole-word models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The wide derivative, synthesized from its file list in its own build folder
[vars]
build = "build/xtc_revb_wide"

[files]
synth = "$build/synth/xtc.v"
def = "$build/final.def"
gds = "$build/xtc.gds"

# Modes, functional first: the derivative's constraints, which share the
# interface constraints with the released ones
[[mode]]
name = "func"
sdc = ["constraints/xtc_revb_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_revb_wide_shift.sdc"]

# The interface ignores address bits 1:0, since registers are 32-bit words.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte addresses of 32-bit registers, bits 1:0 ignored"

# Crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["apb.request_toggle*", "registers.acknowledge_toggle*", "apb.apb_in_reset*", "registers.core_in_reset*"]
reason = "the APB request and acknowledge toggles and each side's reset state reach the other clock through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["apb.request_write*", "apb.request_address*", "apb.request_data*", "registers.acknowledge_error*", "registers.acknowledge_data*"]
reason = "held from before the toggle until the other side answers, and read only once the toggle is seen through its synchronizer"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

# Test mode bypasses both synchronizers, but the shift mode is not searched
# for crossings (it only shifts the chains), so the bypass has no entry.

# Scan, put in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in layout; the RTL only declares the ports and ties scan_out low"

# The derivative fills revision B's slot: the same ports, each edge's pins in
# the same order, every pin shape in place and layer, and the same outline as
# revision B's final layout, which make builds first. Nothing is excepted.
# The start is that layout's DEF without wires and without its 256x128 SRAMs
# (scripts/outline_def.py), whose views the derivative does not load.
# scripts/compare_pins.py compares the pins of both as well.
[frozen]
start = "$build/revb_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the wide derivative takes revision B's slot in the chip, so its pins and outline are revision B's"

# Supply feed points
# The chip's M8 straps cross the block's M7 straps every 21.6 um for each net,
# VDD and VSS 10.8 um apart, in the same chip coordinates as for revision B.
# The VDD strap at y = 5.4 um lies in the ceded strip and feeds nothing. The
# points below are printed by scripts/power_sources.tcl from the final layout.
[power]
sources.VDD = [
    ["M7", 1.672, 27.0], ["M7", 12.472, 27.0], ["M7", 23.272, 27.0], ["M7", 34.072, 27.0], ["M7", 44.872, 27.0], ["M7", 55.672, 27.0], ["M7", 66.472, 27.0], ["M7", 77.272, 27.0], ["M7", 88.072, 27.0], ["M7", 98.872, 27.0], ["M7", 109.672, 27.0], ["M7", 120.472, 27.0], ["M7", 131.272, 27.0], ["M7", 142.072, 27.0], ["M7", 152.872, 27.0], ["M7", 163.672, 27.0], ["M7", 174.472, 27.0], ["M7", 185.272, 27.0], ["M7", 196.072, 27.0], ["M7", 206.872, 27.0], ["M7", 217.672, 27.0], ["M7", 228.472, 27.0], ["M7", 239.272, 27.0], ["M7", 250.072, 27.0], ["M7", 260.872, 27.0], ["M7", 271.672, 27.0], ["M7", 282.472, 27.0], ["M7", 293.272, 27.0], ["M7", 304.072, 27.0], ["M7", 314.872, 27.0], ["M7", 325.672, 27.0], ["M7", 336.472, 27.0], ["M7", 347.272, 27.0], ["M7", 358.072, 27.0], ["M7", 368.872, 27.0], ["M7", 379.672, 27.0], ["M7", 390.472, 27.0], ["M7", 401.272, 27.0], ["M7", 412.072, 27.0], ["M7", 422.872, 27.0], ["M7", 433.672, 27.0], ["M7", 444.472, 27.0], ["M7", 455.272, 27.0], ["M7", 466.072, 27.0], ["M7", 476.872, 27.0], ["M7", 487.672, 27.0], ["M7", 498.472, 27.0], ["M7", 509.272, 27.0], ["M7", 520.072, 27.0], ["M7", 530.872, 27.0], ["M7", 541.672, 27.0], ["M7", 552.472, 27.0], ["M7", 563.272, 27.0], ["M7", 574.072, 27.0],
    ["M7", 1.672, 48.6], ["M7", 12.472, 48.6], ["M7", 23.272, 48.6], ["M7", 34.072, 48.6], ["M7", 44.872, 48.6], ["M7", 55.672, 48.6], ["M7", 66.472, 48.6], ["M7", 77.272, 48.6], ["M7", 88.072, 48.6], ["M7", 98.872, 48.6], ["M7", 109.672, 48.6], ["M7", 120.472, 48.6], ["M7", 131.272, 48.6], ["M7", 142.072, 48.6], ["M7", 152.872, 48.6], ["M7", 163.672, 48.6], ["M7", 174.472, 48.6], ["M7", 185.272, 48.6], ["M7", 196.072, 48.6], ["M7", 206.872, 48.6], ["M7", 217.672, 48.6], ["M7", 228.472, 48.6], ["M7", 239.272, 48.6], ["M7", 250.072, 48.6], ["M7", 260.872, 48.6], ["M7", 271.672, 48.6], ["M7", 282.472, 48.6], ["M7", 293.272, 48.6], ["M7", 304.072, 48.6], ["M7", 314.872, 48.6], ["M7", 325.672, 48.6], ["M7", 336.472, 48.6], ["M7", 347.272, 48.6], ["M7", 358.072, 48.6], ["M7", 368.872, 48.6], ["M7", 379.672, 48.6], ["M7", 390.472, 48.6], ["M7", 401.272, 48.6], ["M7", 412.072, 48.6], ["M7", 422.872, 48.6], ["M7", 433.672, 48.6], ["M7", 444.472, 48.6], ["M7", 455.272, 48.6], ["M7", 466.072, 48.6], ["M7", 476.872, 48.6], ["M7", 487.672, 48.6], ["M7", 498.472, 48.6], ["M7", 509.272, 48.6], ["M7", 520.072, 48.6], ["M7", 530.872, 48.6], ["M7", 541.672, 48.6], ["M7", 552.472, 48.6], ["M7", 563.272, 48.6], ["M7", 574.072, 48.6],
    ["M7", 1.672, 70.2], ["M7", 12.472, 70.2], ["M7", 23.272, 70.2], ["M7", 34.072, 70.2], ["M7", 44.872, 70.2], ["M7", 55.672, 70.2], ["M7", 66.472, 70.2], ["M7", 77.272, 70.2], ["M7", 88.072, 70.2], ["M7", 98.872, 70.2], ["M7", 109.672, 70.2], ["M7", 120.472, 70.2], ["M7", 131.272, 70.2], ["M7", 142.072, 70.2], ["M7", 152.872, 70.2], ["M7", 163.672, 70.2], ["M7", 174.472, 70.2], ["M7", 185.272, 70.2], ["M7", 196.072, 70.2], ["M7", 206.872, 70.2], ["M7", 217.672, 70.2], ["M7", 228.472, 70.2], ["M7", 239.272, 70.2], ["M7", 250.072, 70.2], ["M7", 260.872, 70.2], ["M7", 271.672, 70.2], ["M7", 282.472, 70.2], ["M7", 293.272, 70.2], ["M7", 304.072, 70.2], ["M7", 314.872, 70.2], ["M7", 325.672, 70.2], ["M7", 336.472, 70.2], ["M7", 347.272, 70.2], ["M7", 358.072, 70.2], ["M7", 368.872, 70.2], ["M7", 379.672, 70.2], ["M7", 390.472, 70.2], ["M7", 401.272, 70.2], ["M7", 412.072, 70.2], ["M7", 422.872, 70.2], ["M7", 433.672, 70.2], ["M7", 444.472, 70.2], ["M7", 455.272, 70.2], ["M7", 466.072, 70.2], ["M7", 476.872, 70.2], ["M7", 487.672, 70.2], ["M7", 498.472, 70.2], ["M7", 509.272, 70.2], ["M7", 520.072, 70.2], ["M7", 530.872, 70.2], ["M7", 541.672, 70.2], ["M7", 552.472, 70.2], ["M7", 563.272, 70.2], ["M7", 574.072, 70.2],
    ["M7", 1.672, 91.8], ["M7", 12.472, 91.8], ["M7", 23.272, 91.8], ["M7", 34.072, 91.8], ["M7", 44.872, 91.8], ["M7", 55.672, 91.8], ["M7", 66.472, 91.8], ["M7", 77.272, 91.8], ["M7", 88.072, 91.8], ["M7", 98.872, 91.8], ["M7", 109.672, 91.8], ["M7", 120.472, 91.8], ["M7", 131.272, 91.8], ["M7", 142.072, 91.8], ["M7", 152.872, 91.8], ["M7", 163.672, 91.8], ["M7", 174.472, 91.8], ["M7", 185.272, 91.8], ["M7", 196.072, 91.8], ["M7", 206.872, 91.8], ["M7", 217.672, 91.8], ["M7", 228.472, 91.8], ["M7", 239.272, 91.8], ["M7", 250.072, 91.8], ["M7", 260.872, 91.8], ["M7", 271.672, 91.8], ["M7", 282.472, 91.8], ["M7", 293.272, 91.8], ["M7", 304.072, 91.8], ["M7", 314.872, 91.8], ["M7", 325.672, 91.8], ["M7", 336.472, 91.8], ["M7", 347.272, 91.8], ["M7", 358.072, 91.8], ["M7", 368.872, 91.8], ["M7", 379.672, 91.8], ["M7", 390.472, 91.8], ["M7", 401.272, 91.8], ["M7", 412.072, 91.8], ["M7", 422.872, 91.8], ["M7", 433.672, 91.8], ["M7", 444.472, 91.8], ["M7", 455.272, 91.8], ["M7", 466.072, 91.8], ["M7", 476.872, 91.8], ["M7", 487.672, 91.8], ["M7", 498.472, 91.8], ["M7", 509.272, 91.8], ["M7", 520.072, 91.8], ["M7", 530.872, 91.8], ["M7", 541.672, 91.8], ["M7", 552.472, 91.8], ["M7", 563.272, 91.8], ["M7", 574.072, 91.8],
    ["M7", 1.672, 113.4], ["M7", 12.472, 113.4], ["M7", 23.272, 113.4], ["M7", 34.072, 113.4], ["M7", 44.872, 113.4], ["M7", 55.672, 113.4], ["M7", 66.472, 113.4], ["M7", 77.272, 113.4], ["M7", 88.072, 113.4], ["M7", 98.872, 113.4], ["M7", 109.672, 113.4], ["M7", 120.472, 113.4], ["M7", 131.272, 113.4], ["M7", 142.072, 113.4], ["M7", 152.872, 113.4], ["M7", 163.672, 113.4], ["M7", 174.472, 113.4], ["M7", 185.272, 113.4], ["M7", 196.072, 113.4], ["M7", 206.872, 113.4], ["M7", 217.672, 113.4], ["M7", 228.472, 113.4], ["M7", 239.272, 113.4], ["M7", 250.072, 113.4], ["M7", 260.872, 113.4], ["M7", 271.672, 113.4], ["M7", 282.472, 113.4], ["M7", 293.272, 113.4], ["M7", 304.072, 113.4], ["M7", 314.872, 113.4], ["M7", 325.672, 113.4], ["M7", 336.472, 113.4], ["M7", 347.272, 113.4], ["M7", 358.072, 113.4], ["M7", 368.872, 113.4], ["M7", 379.672, 113.4], ["M7", 390.472, 113.4], ["M7", 401.272, 113.4], ["M7", 412.072, 113.4], ["M7", 422.872, 113.4], ["M7", 433.672, 113.4], ["M7", 444.472, 113.4], ["M7", 455.272, 113.4], ["M7", 466.072, 113.4], ["M7", 476.872, 113.4], ["M7", 487.672, 113.4], ["M7", 498.472, 113.4], ["M7", 509.272, 113.4], ["M7", 520.072, 113.4], ["M7", 530.872, 113.4], ["M7", 541.672, 113.4], ["M7", 552.472, 113.4], ["M7", 563.272, 113.4], ["M7", 574.072, 113.4]
]
sources.VSS = [
    ["M7", 1.000, 16.2], ["M7", 11.800, 16.2], ["M7", 22.600, 16.2], ["M7", 33.400, 16.2], ["M7", 44.200, 16.2], ["M7", 55.000, 16.2], ["M7", 65.800, 16.2], ["M7", 76.600, 16.2], ["M7", 87.400, 16.2], ["M7", 98.200, 16.2], ["M7", 109.000, 16.2], ["M7", 119.800, 16.2], ["M7", 130.600, 16.2], ["M7", 141.400, 16.2], ["M7", 152.200, 16.2], ["M7", 163.000, 16.2], ["M7", 173.800, 16.2], ["M7", 184.600, 16.2], ["M7", 195.400, 16.2], ["M7", 206.200, 16.2], ["M7", 217.000, 16.2], ["M7", 227.800, 16.2], ["M7", 238.600, 16.2], ["M7", 249.400, 16.2], ["M7", 260.200, 16.2], ["M7", 271.000, 16.2], ["M7", 281.800, 16.2], ["M7", 292.600, 16.2], ["M7", 303.400, 16.2], ["M7", 314.200, 16.2], ["M7", 325.000, 16.2], ["M7", 335.800, 16.2], ["M7", 346.600, 16.2], ["M7", 357.400, 16.2], ["M7", 368.200, 16.2], ["M7", 379.000, 16.2], ["M7", 389.800, 16.2], ["M7", 400.600, 16.2], ["M7", 411.400, 16.2], ["M7", 422.200, 16.2], ["M7", 433.000, 16.2], ["M7", 443.800, 16.2], ["M7", 454.600, 16.2], ["M7", 465.400, 16.2], ["M7", 476.200, 16.2], ["M7", 487.000, 16.2], ["M7", 497.800, 16.2], ["M7", 508.600, 16.2], ["M7", 519.400, 16.2], ["M7", 530.200, 16.2], ["M7", 541.000, 16.2], ["M7", 551.800, 16.2], ["M7", 562.600, 16.2], ["M7", 573.400, 16.2],
    ["M7", 1.000, 37.8], ["M7", 11.800, 37.8], ["M7", 22.600, 37.8], ["M7", 33.400, 37.8], ["M7", 44.200, 37.8], ["M7", 55.000, 37.8], ["M7", 65.800, 37.8], ["M7", 76.600, 37.8], ["M7", 87.400, 37.8], ["M7", 98.200, 37.8], ["M7", 109.000, 37.8], ["M7", 119.800, 37.8], ["M7", 130.600, 37.8], ["M7", 141.400, 37.8], ["M7", 152.200, 37.8], ["M7", 163.000, 37.8], ["M7", 173.800, 37.8], ["M7", 184.600, 37.8], ["M7", 195.400, 37.8], ["M7", 206.200, 37.8], ["M7", 217.000, 37.8], ["M7", 227.800, 37.8], ["M7", 238.600, 37.8], ["M7", 249.400, 37.8], ["M7", 260.200, 37.8], ["M7", 271.000, 37.8], ["M7", 281.800, 37.8], ["M7", 292.600, 37.8], ["M7", 303.400, 37.8], ["M7", 314.200, 37.8], ["M7", 325.000, 37.8], ["M7", 335.800, 37.8], ["M7", 346.600, 37.8], ["M7", 357.400, 37.8], ["M7", 368.200, 37.8], ["M7", 379.000, 37.8], ["M7", 389.800, 37.8], ["M7", 400.600, 37.8], ["M7", 411.400, 37.8], ["M7", 422.200, 37.8], ["M7", 433.000, 37.8], ["M7", 443.800, 37.8], ["M7", 454.600, 37.8], ["M7", 465.400, 37.8], ["M7", 476.200, 37.8], ["M7", 487.000, 37.8], ["M7", 497.800, 37.8], ["M7", 508.600, 37.8], ["M7", 519.400, 37.8], ["M7", 530.200, 37.8], ["M7", 541.000, 37.8], ["M7", 551.800, 37.8], ["M7", 562.600, 37.8], ["M7", 573.400, 37.8],
    ["M7", 1.000, 59.4], ["M7", 11.800, 59.4], ["M7", 22.600, 59.4], ["M7", 33.400, 59.4], ["M7", 44.200, 59.4], ["M7", 55.000, 59.4], ["M7", 65.800, 59.4], ["M7", 76.600, 59.4], ["M7", 87.400, 59.4], ["M7", 98.200, 59.4], ["M7", 109.000, 59.4], ["M7", 119.800, 59.4], ["M7", 130.600, 59.4], ["M7", 141.400, 59.4], ["M7", 152.200, 59.4], ["M7", 163.000, 59.4], ["M7", 173.800, 59.4], ["M7", 184.600, 59.4], ["M7", 195.400, 59.4], ["M7", 206.200, 59.4], ["M7", 217.000, 59.4], ["M7", 227.800, 59.4], ["M7", 238.600, 59.4], ["M7", 249.400, 59.4], ["M7", 260.200, 59.4], ["M7", 271.000, 59.4], ["M7", 281.800, 59.4], ["M7", 292.600, 59.4], ["M7", 303.400, 59.4], ["M7", 314.200, 59.4], ["M7", 325.000, 59.4], ["M7", 335.800, 59.4], ["M7", 346.600, 59.4], ["M7", 357.400, 59.4], ["M7", 368.200, 59.4], ["M7", 379.000, 59.4], ["M7", 389.800, 59.4], ["M7", 400.600, 59.4], ["M7", 411.400, 59.4], ["M7", 422.200, 59.4], ["M7", 433.000, 59.4], ["M7", 443.800, 59.4], ["M7", 454.600, 59.4], ["M7", 465.400, 59.4], ["M7", 476.200, 59.4], ["M7", 487.000, 59.4], ["M7", 497.800, 59.4], ["M7", 508.600, 59.4], ["M7", 519.400, 59.4], ["M7", 530.200, 59.4], ["M7", 541.000, 59.4], ["M7", 551.800, 59.4], ["M7", 562.600, 59.4], ["M7", 573.400, 59.4],
    ["M7", 1.000, 81.0], ["M7", 11.800, 81.0], ["M7", 22.600, 81.0], ["M7", 33.400, 81.0], ["M7", 44.200, 81.0], ["M7", 55.000, 81.0], ["M7", 65.800, 81.0], ["M7", 76.600, 81.0], ["M7", 87.400, 81.0], ["M7", 98.200, 81.0], ["M7", 109.000, 81.0], ["M7", 119.800, 81.0], ["M7", 130.600, 81.0], ["M7", 141.400, 81.0], ["M7", 152.200, 81.0], ["M7", 163.000, 81.0], ["M7", 173.800, 81.0], ["M7", 184.600, 81.0], ["M7", 195.400, 81.0], ["M7", 206.200, 81.0], ["M7", 217.000, 81.0], ["M7", 227.800, 81.0], ["M7", 238.600, 81.0], ["M7", 249.400, 81.0], ["M7", 260.200, 81.0], ["M7", 271.000, 81.0], ["M7", 281.800, 81.0], ["M7", 292.600, 81.0], ["M7", 303.400, 81.0], ["M7", 314.200, 81.0], ["M7", 325.000, 81.0], ["M7", 335.800, 81.0], ["M7", 346.600, 81.0], ["M7", 357.400, 81.0], ["M7", 368.200, 81.0], ["M7", 379.000, 81.0], ["M7", 389.800, 81.0], ["M7", 400.600, 81.0], ["M7", 411.400, 81.0], ["M7", 422.200, 81.0], ["M7", 433.000, 81.0], ["M7", 443.800, 81.0], ["M7", 454.600, 81.0], ["M7", 465.400, 81.0], ["M7", 476.200, 81.0], ["M7", 487.000, 81.0], ["M7", 497.800, 81.0], ["M7", 508.600, 81.0], ["M7", 519.400, 81.0], ["M7", 530.200, 81.0], ["M7", 541.000, 81.0], ["M7", 551.800, 81.0], ["M7", 562.600, 81.0], ["M7", 573.400, 81.0],
    ["M7", 1.000, 102.6], ["M7", 11.800, 102.6], ["M7", 22.600, 102.6], ["M7", 33.400, 102.6], ["M7", 44.200, 102.6], ["M7", 55.000, 102.6], ["M7", 65.800, 102.6], ["M7", 76.600, 102.6], ["M7", 87.400, 102.6], ["M7", 98.200, 102.6], ["M7", 109.000, 102.6], ["M7", 119.800, 102.6], ["M7", 130.600, 102.6], ["M7", 141.400, 102.6], ["M7", 152.200, 102.6], ["M7", 163.000, 102.6], ["M7", 173.800, 102.6], ["M7", 184.600, 102.6], ["M7", 195.400, 102.6], ["M7", 206.200, 102.6], ["M7", 217.000, 102.6], ["M7", 227.800, 102.6], ["M7", 238.600, 102.6], ["M7", 249.400, 102.6], ["M7", 260.200, 102.6], ["M7", 271.000, 102.6], ["M7", 281.800, 102.6], ["M7", 292.600, 102.6], ["M7", 303.400, 102.6], ["M7", 314.200, 102.6], ["M7", 325.000, 102.6], ["M7", 335.800, 102.6], ["M7", 346.600, 102.6], ["M7", 357.400, 102.6], ["M7", 368.200, 102.6], ["M7", 379.000, 102.6], ["M7", 389.800, 102.6], ["M7", 400.600, 102.6], ["M7", 411.400, 102.6], ["M7", 422.200, 102.6], ["M7", 433.000, 102.6], ["M7", 443.800, 102.6], ["M7", 454.600, 102.6], ["M7", 465.400, 102.6], ["M7", 476.200, 102.6], ["M7", 487.000, 102.6], ["M7", 497.800, 102.6], ["M7", 508.600, 102.6], ["M7", 519.400, 102.6], ["M7", 530.200, 102.6], ["M7", 541.000, 102.6], ["M7", 551.800, 102.6], ["M7", 562.600, 102.6], ["M7", 573.400, 102.6]
]
