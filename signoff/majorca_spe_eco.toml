include = "signoff/majorca_spe.limits.toml"
design = "design.json"
# 128,000 cells and a 320 x 200 um die: every tool gets four times its usual time
patience = 4

# A metal-only ECO of the final database (make metal-eco). The stage writes this file into its
# build with that build's paths and the [frozen] layers and spares of its ECO file, and
# make metal-eco-signoff runs the copy. After a functional ECO, eco_synth is the ports netlist
# synthesized from the corrected RTL, because equivalence is proved against it.
[vars]
eco_build = "build/metal_eco"
eco_start = "build/flow/final"
eco_synth = "build/flow/synth/majorca_spe_ports.v"

[files]
synth = "$eco_synth"
odb = "$eco_build/final/majorca_spe.odb"
gds = "$eco_build/final/majorca_spe.gds"

# the ECO changes metal and vias alone: cells, ports, pins and the layers that no rerouted net
# used before or after stay as in the start
[frozen]
start = "$eco_start/majorca_spe.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = []

[[mode]]
name = "func"
sdc = ["constraints/majorca_spe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/majorca_spe.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement; scan_en also opens the clock gates, so functional mode holds it low"

# clock-domain crossings between the core (clk) and the register ring (ring_clk)
# (interface: Register ring; units: spe_reg_ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req", "u_ring.access_done", "u_ring.access_stale"]
reason = "the request and its answer are levels that the ring node and the core each take through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_addr", "u_ring.access_write", "u_ring.access_wdata"]
reason = "the ring node holds the command from the request until the core's done is seen; the core reads it only when its synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.access_bad", "u_ring.access_rdata"]
reason = "the core holds the answer while done is high; the ring node reads it only once its synchronized done is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.meta_n"]
reason = "the core reset is asserted asynchronously and released through a two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta_n"]
reason = "the ring reset is asserted asynchronously and released through a two-stage reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_sync.sync_n", "u_ring_rst_sync.sync_n"]
reason = "each domain's synchronized reset reaches the other domain only through that domain's own synchronizer, so that the ring answers with an error while the core is in reset"

# the upper six bits of each 16-bit sample field of a neighbor write are ignored (interface:
# Neighbor writes); the structure check finds these six, the top bits of the last field,
# without a reader in the netlist
[[allow]]
what = "unread_input"
names = ["nbr_data[154]", "nbr_data[155]", "nbr_data[156]", "nbr_data[157]", "nbr_data[158]", "nbr_data[159]"]
reason = "upper bits of sample s2 of column 3 in a neighbor write, which the interface defines as ignored"

# hand-off views of the ECO: the committed copies equal the ones that make metal-eco builds
# from the ECO's database, once the ECO's views are committed
[[rebuilt]]
committed = "views/majorca_spe.lef"
built = "$eco_build/views/majorca_spe.lef"

[[rebuilt]]
committed = "views/majorca_spe_*.lib"
built = "$eco_build/views/majorca_spe_*.lib"

[[rebuilt]]
committed = "views/majorca_spe_func.sdc"
built = "$eco_build/views/majorca_spe_func.sdc"

[[rebuilt]]
committed = "views/majorca_spe_shift.sdc"
built = "$eco_build/views/majorca_spe_shift.sdc"

[[rebuilt]]
committed = "views/majorca_spe.pins"
built = "$eco_build/views/majorca_spe.pins"

[[rebuilt]]
committed = "views/majorca_spe.v.gz"
built = "$eco_build/views/majorca_spe.v.gz"
