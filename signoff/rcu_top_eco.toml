include = "signoff/rcu_top.limits.toml"
design = "designs/rcu_top_eco.json"

[vars]
results = "build/eco/build/rcu_top/results/asap7/rcu_top/base"
port_views = "build/eco/build/rcu_port/results/asap7/rcu_port/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO is a new run of the patched RTL. The hub takes the block without
# a change of pins, so the top's ports are held to the frozen top.
[frozen]
start = "build/rcu_top/results/asap7/rcu_top/base/1_2_yosys.v"
keep = ["ports"]

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/constraints/rcu_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/eco/constraints/rcu_top.scan.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rcu_port"
lef = "$port_views/rcu_port.lef"
gds = "$port_views/6_final.gds"
report = "build/signoff/rcu_port_eco/report.json"
lib = { slow = "$port_views/rcu_port_slow.lib", typical = "$port_views/rcu_port_typ.lib", fast = "$port_views/rcu_port_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_port0/scan_in" = 0, "u_port1/scan_in" = 0, "u_port2/scan_in" = 0, "u_port3/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chains and the lockup latches between the top and the partitions are added after synthesis; the partitions' scan inputs feed only scan flops whose SE is held at 0 here, and the partition's own equiv and rtl runs prove its outputs independent of them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "the core reset enters each partition directly and is synchronized inside by its own rcu_reset_sync, which the partition's own run checks"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ring_bridge.u_core_pin_sync*"]
modes = ["func"]
reason = "the core reset pin, sampled on ring_clk through a two-flop synchronizer, holds the ring halves of the bridge clear while the core side is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through rcu_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["port*_rst_n"]
reason = "the port resets enter the partitions directly and are synchronized inside, which the partition's own run checks"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "scan_mode is held by case analysis in each mode and changed only between modes; scan_en is held at 0 in functional mode and is a tester input on scan_clk's budget in scan mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_alive"]
reason = "the ring side's out-of-reset flag, into a two-flop synchronizer on core_clk, which holds the core halves of the bridge clear while the ring side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.u_*.write_gray*", "u_ring_bridge.u_*.read_gray*"]
reason = "Gray pointers of the ring bridge FIFOs, one bit changing per move"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_*.storage*"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchronizer"
