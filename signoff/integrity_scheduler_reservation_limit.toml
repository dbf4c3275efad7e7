include = ["signoff/integrity_scheduler.limits.toml", "signoff/integrity_scheduler.common.toml"]
design = "eco/reservation_limit/design.json"

# patched synthesis and the ECO's layout on release 1.1's final database
[files]
synth = "build/eco/reservation_limit/flow/1_synth.v"
odb = "build/eco/reservation_limit/flow/6_final.odb"
gds = "build/eco/reservation_limit/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on release 1.1: new cells go into free sites, the old cones of the changed registers are swept, and the new flops get leaf buffers of their own"
except = [
  # merge: dead gates of the old bank_resv_q inputs and of the old STATUS bit 14 read path, and the release's
  # repair buffers on the wires from the west input buffers to bank_resv_q, which drive nothing once the D
  # pins move
  "_115817_",
  "_115818_",
  "_115819_",
  "_115821_",
  "_115822_",
  "_115823_",
  "_115824_",
  "_115825_",
  "_115826_",
  "_115827_",
  "_115828_",
  "input9051",
  "input9052",
  "input9053",
  "input9054",
  "wire10115",
  "wire10116",
  "wire10117",
  "wire10118",
  "wire10119",
  "wire10120",
  "wire10121",
  "wire10122",
  "wire10123",
  "wire10124",
  "wire10125",
  "wire10126",
  "wire10127",
  "wire10128",
  "wire10129",
  "wire10130",
  "wire10131",
  "wire10132",
  "wire10133",
  "wire10134",
  "wire10135",
  "wire10136",
  "wire10137",
  "wire10138",
  "wire10139",
  "wire10140",
  "wire10141",
  "wire10142",
  "wire10143",
  "wire10144",
  "wire10145",
  "wire10146",
  "wire10147",
  "wire10148",
  "wire10149",
  "wire10150",
  "wire10151",
  "wire10152",
  "wire10153",
  "wire10154",
  "wire10155",
  "wire10156",
  "wire10157",
  "wire10158",
  "wire10159",
  "wire10160",
  "wire10161",
  "wire10162",
  "wire1368",
  "wire1371",
  # clock step: the new flops and the leaf buffers of their own
  "clkbuf_reservation_*",
  "u_scheduler.bank*hold_count_q*",
  "u_ring.u_registers.reservation_override_q*",
  # the release's clock balancing on the ECO's routed layout (eco_clock): the delay buffers that it adds in
  # front of early branches of the old tree, and the old tree cells and clock gates that each one now drives
  "clkdelay15057",
  "clkdelay15058",
  "clkdelay15059",
  "clkdelay15060",
  "clkdelay15061",
  "clkdelay15062",
  "clkdelay15063",
  "clkdelay15064",
  "clkdelay15065",
  "clkdelay15066",
  "clkdelay15067",
  "clkdelay15068",
  "clkdelay15069",
  "clkdelay15070",
  "clkdelay15071",
  "clkdelay15072",
  "clkdelay15073",
  "clkdelay15074",
  "clkdelay15075",
  "clkdelay15076",
  "clkdelay15077",
  "clkdelay15078",
  "_128597_",
  "_128693_",
  "clkbuf_1_1__f_u_queue_4.gated_clk",
  "clkbuf_2_0_0__068507_",
  "clkbuf_2_0__f__068380_",
  "clkbuf_2_1__f__068380_",
  "clkbuf_2_2_0__068507_",
  "clkbuf_2_2__f__068558_",
  "clkbuf_2_3_0__068507_",
  "clkbuf_2_3__f__068380_",
  "clkbuf_2_3__f__068558_",
  "clkbuf_leaf_3_u_queue_7.gated_clk",
  "clkbuf_leaf_4_u_queue_2.gated_clk",
  "clkdelay10544",
  "clkdelay10564",
  "clkdelay10700",
  "clkdelay10733",
  "clkdelay10782",
  "clkdelay10816",
  "u_queue_2.u_ram.u_read_gate.u_icg",
  "u_queue_2.u_ram.u_write_gate.u_icg",
  "u_scheduler.u_coarse_gate.u_icg",
]

# The change's size, set from the patch: the merge adds 1,086 cells and removes 65, the clock step adds 12, the
# buffer and slew steps buffer the new nets (473 cells on run e2), and the release's ECO steps add delay and hold
# buffers and swap flavours. Bounds allow about a tenth over run e2's figures (1,702 added, 809 resized, 4,600
# nets rerouted); no start cell may move.
[[goal]]
figure = "cells_added"
max = 1900
[[goal]]
figure = "cells_removed"
max = 65
[[goal]]
figure = "cells_resized"
max = 900
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 5100
