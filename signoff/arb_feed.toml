# ------------------------------------------------------------------------------
# arb_feed.toml : sign-off configuration of the feed partition
# ------------------------------------------------------------------------------

include = "signoff/arb_feed.limits.toml"
design  = "designs/arb_feed.json"

[files]
synth = "build/arb_feed/synth/arb_feed.v"
odb   = "build/arb_feed/6_final.odb"
gds   = "build/arb_feed/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/arb_feed.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arb_feed_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis by the project's own database script"
