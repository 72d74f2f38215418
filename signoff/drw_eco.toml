include = "signoff/drw.limits.toml"
name = "drw_eco"
design = "eco/design.json"

# Release 1.5 revision: the metal-only changes of eco/refused.tcl (release 1.4) and eco/core_reset.tcl
# on release 1.3's final database. make eco-source writes the patched RTL and bench, and make eco-synth
# synthesizes that RTL.
[vars]
work = "build/flow"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/drw/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/drw/revision_1_5/6_final.odb"
gds = "$work/results/ihp-sg13g2/drw/revision_1_5/6_final.gds"

[frozen]
start = "$work/results/ihp-sg13g2/drw/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the two revisions reconnect spare cells of release 1.3's final database and route the changed nets again on Metal1 to Metal3, so cells, fill, pins, outline and every layer from TopVia1 up stay as they are; Via3 to Metal5 change only where old wires of the routed nets are removed, on Via4 and Metal5 one via of core_ready_sync's old wire"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# recorded, and explained in the revision's run record
[[goal]]
figure = "nets_rerouted"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# data transition limit of the specification's section Transition limits, which both modes' constraints must set
[timing]
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/drw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drw_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset.meta_q", "u_apb_reset.meta_q"]
modes = ["func"]
reason = "each reset pin is asserted without a clock and released through three flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pin straight to the flops, so that the tester controls reset"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.transfer_request", "u_apb_regs.transfer_ack"]
reason = "the transfer request and its acknowledge are levels, each held until the other side answers, and sampled by drw_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.regs"]
to = ["u_cfg_sync.cfg"]
reason = "the configuration words are held while the acknowledge is high, and the core loads them only with the enable from the acknowledge synchronizer"

# core status
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_q"]
reason = "core_ready, the core's synchronized reset, is a level read through drw_sync2 in the APB domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the register file decodes apb_paddr[11:2] and ignores the byte address"

[[allow]]
what = "constant_output"
names = ["wr_addr[0]", "wr_addr[1]"]
reason = "every write request carries a whole 32-bit word of four samples, so the byte address is word aligned"

[power]
workload = "test=workload"

# clock gate order checks
# Sign-off's mutant copy is flat and keeps only the names of kit cells and
# macros, so the checks watch clock gate enables instead of registers.
[[extra_bench]]
top = "drw_tb"
files = ["build/eco/source/tb/drw_tb_model.sv", "build/eco/source/tb/drw_tb.sv", "build/eco/source/tb/drw_gate_check.sv"]
plusargs = ["+test=core_reset +seed=6", "+test=stalls +seed=4"]

# hand-off views of release 1.5, committed as make signoff writes them from the revision
[[rebuilt]]
committed = "views/drw.lef"
built = "build/views/drw.lef"

[[rebuilt]]
committed = "views/drw_*.lib"
built = "build/views/drw_*.lib"

[[rebuilt]]
committed = "views/drw_*.sdc"
built = "build/views/drw_*.sdc"

# the bench must refuse a wrong reference word
[[fault]]
patch = "tests/faults/wrong_reference_word.patch"
fails = "bench"
