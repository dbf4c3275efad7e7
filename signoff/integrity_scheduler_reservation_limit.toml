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
]
