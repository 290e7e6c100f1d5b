# ------------------------------------------------------------------
# vcq_rehearsal.toml    Sign-off of metal-only change 1, a rehearsal
# ------------------------------------------------------------------

include  = ["signoff/vcq.limits.toml", "signoff/vcq.power.toml", "signoff/vcq.common.toml"]
design   = "build/rehearsal/design.json"
patience = 4

# The resynthesized RTL of the change, and the changed layout
[files]
synth = "build/flow/results/asap7/vcq/rehearsal/1_2_yosys.v"
odb   = "build/flow/results/asap7/vcq/spare_metal/6_final.odb"
gds   = "build/flow/results/asap7/vcq/spare_metal/6_final.gds"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/vcq/spare_vt/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "a metal-only change of the routed layout of release 1.2: spare and tie cells are reconnected on the signal metals, and the supply straps stay"
