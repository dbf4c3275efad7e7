# sign-off settings shared by release 1.1 and release 1.2 (the reservation limit ECO)
# about 80,000 cells flat, so every tool gets four times its usual time
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# typical views only; the flow's copies carry no power of their own, so each SRAM counts at macro_mw
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/flow/lib/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/flow/lib/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# bumps at a 50 um pitch, VDD and VSS alternating, with a VDD bump at the die origin;
# each bump feeds the M9 straps of its rail under its 16 um pad
[power]
sources.VDD = [
  ["M9", 3.0, 1.0], ["M9", 3.0, 6.0], ["M9", 93.0, 1.0], ["M9", 93.0, 6.0],
  ["M9", 103.0, 1.0], ["M9", 103.0, 6.0], ["M9", 43.0, 44.0], ["M9", 43.0, 50.0],
  ["M9", 43.0, 56.0], ["M9", 53.0, 44.0], ["M9", 53.0, 50.0], ["M9", 53.0, 56.0],
  ["M9", 143.0, 44.0], ["M9", 143.0, 50.0], ["M9", 143.0, 56.0], ["M9", 153.0, 44.0],
  ["M9", 153.0, 50.0], ["M9", 153.0, 56.0], ["M9", 3.0, 94.0], ["M9", 3.0, 100.0],
  ["M9", 3.0, 106.0], ["M9", 93.0, 94.0], ["M9", 93.0, 100.0], ["M9", 93.0, 106.0],
  ["M9", 103.0, 94.0], ["M9", 103.0, 100.0], ["M9", 103.0, 106.0],
]
sources.VSS = [
  ["M9", 47.0, 1.0], ["M9", 47.0, 6.0], ["M9", 57.0, 1.0], ["M9", 57.0, 6.0],
  ["M9", 147.0, 1.0], ["M9", 147.0, 6.0], ["M9", 157.0, 1.0], ["M9", 157.0, 6.0],
  ["M9", 7.0, 44.0], ["M9", 7.0, 50.0], ["M9", 7.0, 56.0], ["M9", 97.0, 44.0],
  ["M9", 97.0, 50.0], ["M9", 97.0, 56.0], ["M9", 107.0, 44.0], ["M9", 107.0, 50.0],
  ["M9", 107.0, 56.0], ["M9", 47.0, 94.0], ["M9", 47.0, 100.0], ["M9", 47.0, 106.0],
  ["M9", 57.0, 94.0], ["M9", 57.0, 100.0], ["M9", 57.0, 106.0], ["M9", 147.0, 94.0],
  ["M9", 147.0, 100.0], ["M9", 147.0, 106.0], ["M9", 157.0, 94.0], ["M9", 157.0, 100.0],
  ["M9", 157.0, 106.0],
]

# ring node request into the core register file
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "four-phase request, held until acknowledged"

# held request fields, read only after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
reason = "held stable while the request is open"

# register file acknowledge into the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "four-phase acknowledge, held until the request falls"

# response, read only after the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
reason = "held stable while the acknowledge is high"

# core reset state into the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_synced"]
reason = "core reset seen by the ring node, which answers with errors while it is high"

# raw resets, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous assertion at the port, synchronous release by two flops"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "tester's mode select, kept at the port; the clock gates take scan_en as their test enable"

[[allow]]
what = "unread_input"
names = ["dmd_req[0]", "dmd_req[1]", "dmd_req[2]", "dmd_req[3]", "dmd_req[4]", "dmd_req[5]", "dmd_req[46]", "dmd_req[47]", "dmd_req[48]", "dmd_req[49]", "dmd_req[50]", "dmd_req[51]", "dmd_req[52]", "dmd_req[53]", "dmd_req[54]", "dmd_req[55]", "dmd_req[56]", "dmd_req[57]", "dmd_req[58]", "dmd_req[59]", "dmd_req[60]", "dmd_req[61]", "dmd_req[62]", "dmd_req[63]"]
reason = "a demand's jobs derive from its page alone, so the line offset within the page is not read, and the controller's request tag is ignored by this block"

[[allow]]
what = "constant_output"
names = ["chk*_job[62]", "chk*_job[63]"]
reason = "tag bits 63:62 carry the number of the check port, a constant for each port"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into 16 chains after global placement"

# a stuck cell in one pattern-table SRAM and in one queue SRAM must fail the memory test
[[fault]]
patch = "tb/faults/pattern_table_stuck_cell.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tb/faults/queue_stuck_cell.patch"
fails = "bench:run/test=mbist"

# hold branches of the queue SRAM model, reached only in scan shift
[[coverage.exclude]]
module = "fakeregfile_128x64"
text = ["if (wen_in) begin", "if (ren_in) begin"]
reason = "the wrapper's gates pass a clock edge only with that port's enable high, except in scan shift, which the bench does not run on the RTL"
