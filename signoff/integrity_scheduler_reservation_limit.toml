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
]
