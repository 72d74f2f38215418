include = "signoff/drw.limits.toml"
design = "design.json"

# The final database is the ECO stage's; -D stage=base judges the routed one before it,
# and -D work=FOLDER a flow built in another folder.
[vars]
work = "build/flow"
stage = "eco"

[files]
synth = "$work/results/ihp-sg13g2/drw/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/drw/$stage/6_final.odb"
gds = "$work/results/ihp-sg13g2/drw/$stage/6_final.gds"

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
files = ["tb/drw_tb_model.sv", "tb/drw_tb.sv", "tb/drw_gate_check.sv"]
plusargs = ["+test=core_reset +seed=6", "+test=stalls +seed=4"]

# release 1.3's views, committed as make signoff writes them from this database
[[rebuilt]]
committed = "views/release_1_3/drw.lef"
built = "build/views_release_1_3/drw.lef"

[[rebuilt]]
committed = "views/release_1_3/drw_*.lib"
built = "build/views_release_1_3/drw_*.lib"

[[rebuilt]]
committed = "views/release_1_3/drw_*.sdc"
built = "build/views_release_1_3/drw_*.sdc"

# the bench must refuse a wrong reference word
[[fault]]
patch = "tests/faults/wrong_reference_word.patch"
fails = "bench"
