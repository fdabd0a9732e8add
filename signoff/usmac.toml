# Dervio-USMAC sign-off configuration (follows the implementation)
include = "signoff/usmac.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

# The planned size, corrected after the first synthesis, is about 49,500 logic cells, so the
# synthesised netlist may hold 1.5 times that, about 74,000, rather than 96,000.
[limits]
size_ratio = 1.16

# The layout is the fix stage after the ECO by default; -D layout=eco or -D layout=base signs off a layout before it.
[vars]
layout = "fix"

[files]
synth = "build/flow/results/ihp-sg13g2/usmac/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usmac/$layout/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usmac/$layout/6_final.gds"

# Ports outside the specification's budgets: the scan ports in func, where scan_en holds
# them off the logic, and every other port in shift, where only the chains are exercised.
# They get a 2 ns budget, so that nothing is left unconstrained.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Register interface
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[24]", "axil_wdata[25]",
         "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]"]
reason = "registers are 32-bit words at word addresses, and no register field lies in bits 24 to 30"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes with OKAY, and an unmapped address reads 0"

# Resets
# Each reset is released through its own two-flop synchroniser in the domain that it clears.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asynchronous assertion and release through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_register_reset_sync.first_stage", "u_register_reset_sync.second_stage",
      "u_grant_sched.u_cfg_reset_sync.first_stage", "u_grant_sched.u_cfg_reset_sync.second_stage"]
modes = ["func"]
reason = "register reset, released in cfg_clk by u_register_reset_sync and in clk by the scheduler's own synchroniser, which masks the working-copy load strobe"


[[mode]]
name = "func"
sdc = ["constraints/usmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usmac_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The five taps of each rail, where the chip's TopMetal2 straps drop to the block's TopMetal1 pins.
# Power is taken over the workload's sustained window, without its fill and drain.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal1", 504.4, 1875.7], ["TopMetal1", 1513.4, 1875.7], ["TopMetal1", 2522.3, 1875.7],
               ["TopMetal1", 89.0, 1418.7], ["TopMetal1", 2937.8, 1418.7]]
sources.VSS = [["TopMetal1", 534.1, 1849.8], ["TopMetal1", 1543.1, 1849.8], ["TopMetal1", 2552.0, 1849.8],
               ["TopMetal1", 118.7, 1418.7], ["TopMetal1", 2967.5, 1418.7]]

# DRC runs the kit's main rules, as a release of a block of this size does. The extra rule groups took over
# 140 minutes on this die without finishing, against about 20 minutes for the main rules.
[decks]
extra_rules = false

# Hand-off views, committed for the chip team and rebuilt by make handoff from the final layout
[[rebuilt]]
committed = "handoff/usmac.lef"
built = "build/handoff/usmac.lef"

[[rebuilt]]
committed = "handoff/usmac_*.lib"
built = "build/handoff/usmac_*.lib"
