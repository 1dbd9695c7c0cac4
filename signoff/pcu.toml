include = "signoff/pcu.limits.toml"
design = "design.json"
patience = 4

# The flow's results and its final database by default; another build or stage can be judged
# while working (-D layout=build/scratch/4_cts).
[vars]
results = "build/flow/results/asap7/pcu/base"
layout = "$results/6_final"

[files]
# The synthesized netlist with the spare modules that placement adds (scripts/synth_with_spares.py): the
# spare flops feed the chains' scan inputs, and equiv leaves a register undecided that this netlist lacks.
synth = "$results/1_2_yosys_spares.v"
odb = "$layout.odb"
gds = "$results/6_final.gds"

# Scan flops replace plain flops at the floorplan, and the chains are stitched after global
# placement, so the scan ports and every SI and SE pin are wired in the layout only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock-gate test enables are wired by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/pcu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# full-load window of the workload run; the idle windows are judged by the project's own power script
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# standard-cell power at full load, 10% under run 23's 65.56 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 59.0

# clock-domain crossings
# Configuration moves between the domains by a four-phase handshake: a request and an acknowledge,
# each through a two-flop synchronizer, and payloads held stable while the handshake qualifies them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.hs_req", "u_config_sync.hs_ack"]
reason = "handshake request into the compute domain and acknowledge into the fabric domain, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hs_payload"]
to = ["u_config_sync.data_q", "u_config_sync.index_q", "u_config_sync.last_q", "u_config_sync.write_q"]
reason = "write payload held from the request until the acknowledge; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hs_rdata"]
to = ["u_ahb_regs.ahb_hrdata"]
reason = "read data held from the acknowledge until the request falls; captured on the synchronized acknowledge"

# Each reset is asserted asynchronously and released through a two-flop reset synchronizer in the
# domain that it reaches. Scan mode bypasses the synchronizers, so the entries hold in func only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_compute_reset.meta_q", "u_compute_reset.sync_q", "u_fabric_sees_compute_reset.meta_q", "u_fabric_sees_compute_reset.sync_q"]
modes = ["func"]
reason = "compute reset, released in the compute domain and, for the fabric's view of it, in the fabric domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_compute_sees_fabric_reset.meta_q", "u_compute_sees_fabric_reset.sync_q"]
modes = ["func"]
reason = "fabric reset as seen by the compute domain, released there through its own synchronizer"

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ differ only in bit 0 of htrans, and both start a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has these bits: the scissor fields are bits 13:0 and 29:16, and the others are narrower"

# The section clock gates leave no trace at the ports, so this wrapper of the bench checks them inside the
# design, which the bench itself may not do: no gate passes an edge in the workload run's idle windows. It
# counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "pcu_gate_tb"
files = ["tb/pcu_tb.sv", "tb/pcu_gate_tb.sv"]
plusargs = ["+test=workload"]
