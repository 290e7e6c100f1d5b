# ------------------------------------------------------------------
# vcq.toml    Sign-off configuration of the VCQ block
# ------------------------------------------------------------------

include  = ["signoff/vcq.limits.toml", "signoff/vcq.power.toml", "signoff/vcq.common.toml"]
design   = "design.json"
patience = 4

# The layout that is signed off: its synthesis and its final database
# (the pin stage after the hold fix). make signoff gives both with -D.
[vars]
synth = "base"
final = "pins"

[files]
synth = "build/flow/results/asap7/vcq/$synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/vcq/$final/6_final.odb"
gds   = "build/flow/results/asap7/vcq/$final/6_final.gds"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make views builds them from the database above, and make views-commit
# copies them to views/
[[rebuilt]]
committed = "views/vcq.lef"
built     = "build/views/vcq.lef"

[[rebuilt]]
committed = "views/vcq_*.lib"
built     = "build/views/vcq_*.lib"
