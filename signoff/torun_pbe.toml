include = "signoff/torun_pbe.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final/torun_pbe.def"

[files]
synth = "build/synth/torun_pbe.v"
def = "$layout"
gds = "build/flow/final/torun_pbe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the kit ships only an empty stub of this memory
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
workload = "test=workload"

# raw reset pins into their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at their pins and pass a two-stage synchronizer of their own clock"

# register port handshake: request level into clk, acknowledge level back
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_q", "u_registers.ack_q"]
reason = "four-phase handshake; each level passes a two-stage torun_sync before it is used"

# core-in-reset flag into cfg_clk
[[crossing]]
scheme = "reset"
from = ["u_registers.in_reset_q"]
reason = "the core's reset state crosses through a two-stage torun_sync and makes the port drop its request"

# address, write data and write flag are held while the request level crosses
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_addr_q", "u_cfg_port.hold_wdata_q", "u_cfg_port.hold_write_q"]
reason = "captured when the port takes a request and held until the acknowledge returns low; the core uses them only when its synchronized request level rises"

# read data are held while the acknowledge level crosses
[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_hold_q"]
reason = "captured when the core performs the access and held while the acknowledge is high; the port samples them when its synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]",
  "vertex_data[26]", "vertex_data[27]", "vertex_data[28]", "vertex_data[29]", "vertex_data[30]", "vertex_data[31]", "vertex_data[32]", "vertex_data[33]",
  "vertex_data[34]", "vertex_data[35]", "vertex_data[36]", "vertex_data[37]", "vertex_data[38]", "vertex_data[39]", "vertex_data[40]", "vertex_data[41]",
  "vertex_data[42]", "vertex_data[43]", "vertex_data[44]", "vertex_data[45]", "vertex_data[46]", "vertex_data[47]", "vertex_data[48]", "vertex_data[49]",
  "vertex_data[50]", "vertex_data[51]", "vertex_data[52]", "vertex_data[53]", "vertex_data[54]", "vertex_data[55]", "vertex_data[56]", "vertex_data[57]",
  "vertex_data[58]", "vertex_data[59]", "vertex_data[60]", "vertex_data[61]", "vertex_data[90]", "vertex_data[91]", "vertex_data[92]", "vertex_data[93]",
  "vertex_data[94]", "vertex_data[95]", "vertex_data[96]", "vertex_data[97]", "vertex_data[98]", "vertex_data[99]", "vertex_data[100]", "vertex_data[101]",
  "vertex_data[102]", "vertex_data[103]", "vertex_data[104]", "vertex_data[105]", "vertex_data[106]", "vertex_data[107]", "vertex_data[108]", "vertex_data[109]",
  "vertex_data[110]", "vertex_data[111]", "vertex_data[112]", "vertex_data[113]", "vertex_data[114]", "vertex_data[115]", "vertex_data[116]", "vertex_data[117]",
  "vertex_data[118]", "vertex_data[119]", "vertex_data[120]", "vertex_data[121]", "vertex_data[122]", "vertex_data[123]", "vertex_data[124]", "vertex_data[125]"]
reason = "the register port's byte address is word aligned, and bits 61:26 of each vertex slot are reserved and ignored (interface, Register port and Vertex slots)"

# arrays that the rtl check cannot pair by name
# the equivalence tool's RTL reader numbers them otherwise than synthesis, which keeps every register under its
# declared name, and make equiv proves the final netlist equal to the RTL with registers paired freely
[[retimed]]
registers = ["u_insert_sorter.record_q*"]
reason = "The 32 sorter entries are declared [63:10], because every entry of a batch starts on the batch scanline and y_start is not kept. The equivalence tool's RTL reader numbers the bits of an entry from 0, while synthesis keeps 10 to 63, so by name the 1,728 bits would pair with bits ten places away. Left out of the pairing by name, they are matched by their logic and proved."

[[retimed]]
registers = ["u_edge_builder.operand_end_q", "u_edge_builder.divide_end_q*"]
reason = "The divider's tile-end flags are an ascending unpacked array of 14 bits whose element 0 is operand_end_q. The equivalence tool's RTL reader numbers such an array from the top, so its divide_end_q[k] is the register that synthesis names divide_end_q[13 - k]. Left out of the pairing by name, they are matched by their logic and proved."

# The chip's floorplan takes this block in place of release 1.3, so its ports, pin shapes, pin order and
# outline must be those of release 1.3's final DEF (make release-1.3 builds it from that release's commit).
# Cells and wires are new in this layout, so no placement or layer is held.
[frozen]
start = "build/release-1.3/torun_pbe.def"
keep = ["ports", "pins", "pin_order", "outline"]

# speed grade of release 2.0, derived in the plan (Speed grade of release 2.0, Goals)
[[goal]]
figure = "power_mw"
max = 140

[[goal]]
figure = "placed_cells"
max = 88000
