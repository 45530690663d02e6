include = "signoff/rcu_port.limits.toml"
design = "designs/rcu_port_eco.json"

# In scan mode the port_clk pin carries scan_clk late by the top's padded
# branch, which the constraints give as a clock of its own, scan_port_clk,
# with scan_clk's waveform and the same limits. The two are one tester clock
# and are timed together.
related_clocks = [["scan_clk", "scan_port_clk"]]

[vars]
results = "build/eco/build/rcu_port/results/asap7/rcu_port/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO is a new run of the patched RTL, so only the ports are held to the
# frozen partition. Both rate buffers' read data widened to two beats a pop.
[frozen]
start = "build/rcu_port/results/asap7/rcu_port/base/1_2_yosys.v"
keep = ["ports"]
except = ["rb_enc_rdata*", "rb_dec_rdata*"]
reason = "both rate buffers return 32 bits a pop, so that the output merge can write a link word every core cycle and the decoder can read its costliest runs of groups at the pixel rate"

# MACROS
# The pool's memories sit at the top, but the partition's bench is the top's
# and simulates them.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/rcu_port.func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/eco/constraints/rcu_port.scan.sdc"]

# Port budgets: every partition port is registered at its edge, and the top
# takes 60% of the period. The link follows the top's budget plus its south
# strip (one port buffer and about 8 um of wire, 40 ps).
[[timing.clock]]
name = ["scan_port_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["strm_*", "lb_*", "rb_*", "pool_*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.76]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after synthesis, on the database"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between the core_clk and port_clk trees"

[[allow]]
what = "unread_input"
names = ["strm_sos"]
reason = "the stream interface carries slice starts, but chunks are told apart by eos alone inside the partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_cdc.write_gray*", "u_link_cdc.core_up*", "u_link_cdc.read_gray*", "u_link_cdc.port_up*", "u_link_cdc.port_paired*"]
reason = "Gray pointers and up and pairing flags of the link crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_cdc.entry*"]
reason = "link words, read on port_clk only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain"
