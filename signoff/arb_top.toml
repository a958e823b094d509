# ------------------------------------------------------------------------------
# arb_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/arb_top.limits.toml"
design  = "designs/arb_top.json"
patience = 3

[files]
synth = "build/arb_top/synth/arb_top.v"
odb   = "build/arb_top/6_final.odb"
gds   = "build/arb_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/arb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arb_top_shift.sdc"]

# Power
# The feed points stand on the M9 straps under each bump pad. They are
# written by flow/arb_top/bump_sources.tcl from the placed database.
[power]
sources.VDD = [
    ["M9", 9.560, 14.000],
    ["M9", 9.560, 20.000],
    ["M9", 9.560, 26.000],
    ["M9", 19.560, 14.000],
    ["M9", 19.560, 20.000],
    ["M9", 19.560, 26.000],
    ["M9", 9.560, 54.000],
    ["M9", 9.560, 60.000],
    ["M9", 9.560, 66.000],
    ["M9", 19.560, 54.000],
    ["M9", 19.560, 60.000],
    ["M9", 19.560, 66.000],
    ["M9", 9.560, 94.000],
    ["M9", 9.560, 100.000],
    ["M9", 9.560, 106.000],
    ["M9", 19.560, 94.000],
    ["M9", 19.560, 100.000],
    ["M9", 19.560, 106.000],
    ["M9", 9.560, 134.000],
    ["M9", 9.560, 140.000],
    ["M9", 9.560, 146.000],
    ["M9", 19.560, 134.000],
    ["M9", 19.560, 140.000],
    ["M9", 19.560, 146.000],
    ["M9", 9.560, 174.000],
    ["M9", 9.560, 180.000],
    ["M9", 9.560, 186.000],
    ["M9", 19.560, 174.000],
    ["M9", 19.560, 180.000],
    ["M9", 19.560, 186.000],
    ["M9", 9.560, 214.000],
    ["M9", 9.560, 220.000],
    ["M9", 9.560, 226.000],
    ["M9", 19.560, 214.000],
    ["M9", 19.560, 220.000],
    ["M9", 19.560, 226.000],
    ["M9", 9.560, 254.000],
    ["M9", 9.560, 260.000],
    ["M9", 9.560, 266.000],
    ["M9", 19.560, 254.000],
    ["M9", 19.560, 260.000],
    ["M9", 19.560, 266.000],
    ["M9", 9.560, 294.000],
    ["M9", 9.560, 300.000],
    ["M9", 9.560, 306.000],
    ["M9", 19.560, 294.000],
    ["M9", 19.560, 300.000],
    ["M9", 19.560, 306.000],
    ["M9", 9.560, 334.000],
    ["M9", 9.560, 340.000],
    ["M9", 9.560, 346.000],
    ["M9", 19.560, 334.000],
    ["M9", 19.560, 340.000],
    ["M9", 19.560, 346.000],
    ["M9", 49.560, 14.000],
    ["M9", 49.560, 20.000],
    ["M9", 49.560, 26.000],
    ["M9", 59.560, 14.000],
    ["M9", 59.560, 20.000],
    ["M9", 59.560, 26.000],
    ["M9", 49.560, 54.000],
    ["M9", 49.560, 60.000],
    ["M9", 49.560, 66.000],
    ["M9", 59.560, 54.000],
    ["M9", 59.560, 60.000],
    ["M9", 59.560, 66.000],
    ["M9", 49.560, 94.000],
    ["M9", 49.560, 100.000],
    ["M9", 49.560, 106.000],
    ["M9", 59.560, 94.000],
    ["M9", 59.560, 100.000],
    ["M9", 59.560, 106.000],
    ["M9", 49.560, 134.000],
    ["M9", 49.560, 140.000],
    ["M9", 49.560, 146.000],
    ["M9", 59.560, 134.000],
    ["M9", 59.560, 140.000],
    ["M9", 59.560, 146.000],
    ["M9", 49.560, 174.000],
    ["M9", 49.560, 180.000],
    ["M9", 49.560, 186.000],
    ["M9", 59.560, 174.000],
    ["M9", 59.560, 180.000],
    ["M9", 59.560, 186.000],
    ["M9", 49.560, 214.000],
    ["M9", 49.560, 220.000],
    ["M9", 49.560, 226.000],
    ["M9", 59.560, 214.000],
    ["M9", 59.560, 220.000],
    ["M9", 59.560, 226.000],
    ["M9", 49.560, 254.000],
    ["M9", 49.560, 260.000],
    ["M9", 49.560, 266.000],
    ["M9", 59.560, 254.000],
    ["M9", 59.560, 260.000],
    ["M9", 59.560, 266.000],
    ["M9", 49.560, 294.000],
    ["M9", 49.560, 300.000],
    ["M9", 49.560, 306.000],
    ["M9", 59.560, 294.000],
    ["M9", 59.560, 300.000],
    ["M9", 59.560, 306.000],
    ["M9", 49.560, 334.000],
    ["M9", 49.560, 340.000],
    ["M9", 49.560, 346.000],
    ["M9", 59.560, 334.000],
    ["M9", 59.560, 340.000],
    ["M9", 59.560, 346.000],
    ["M9", 89.560, 14.000],
    ["M9", 89.560, 20.000],
    ["M9", 89.560, 26.000],
    ["M9", 99.560, 14.000],
    ["M9", 99.560, 20.000],
    ["M9", 99.560, 26.000],
    ["M9", 89.560, 54.000],
    ["M9", 89.560, 60.000],
    ["M9", 89.560, 66.000],
    ["M9", 99.560, 54.000],
    ["M9", 99.560, 60.000],
    ["M9", 99.560, 66.000],
    ["M9", 89.560, 94.000],
    ["M9", 89.560, 100.000],
    ["M9", 89.560, 106.000],
    ["M9", 99.560, 94.000],
    ["M9", 99.560, 100.000],
    ["M9", 99.560, 106.000],
    ["M9", 89.560, 134.000],
    ["M9", 89.560, 140.000],
    ["M9", 89.560, 146.000],
    ["M9", 99.560, 134.000],
    ["M9", 99.560, 140.000],
    ["M9", 99.560, 146.000],
    ["M9", 89.560, 174.000],
    ["M9", 89.560, 180.000],
    ["M9", 89.560, 186.000],
    ["M9", 99.560, 174.000],
    ["M9", 99.560, 180.000],
    ["M9", 99.560, 186.000],
    ["M9", 89.560, 214.000],
    ["M9", 89.560, 220.000],
    ["M9", 89.560, 226.000],
    ["M9", 99.560, 214.000],
    ["M9", 99.560, 220.000],
    ["M9", 99.560, 226.000],
    ["M9", 89.560, 254.000],
    ["M9", 89.560, 260.000],
    ["M9", 89.560, 266.000],
    ["M9", 99.560, 254.000],
    ["M9", 99.560, 260.000],
    ["M9", 99.560, 266.000],
    ["M9", 89.560, 294.000],
    ["M9", 89.560, 300.000],
    ["M9", 89.560, 306.000],
    ["M9", 99.560, 294.000],
    ["M9", 99.560, 300.000],
    ["M9", 99.560, 306.000],
    ["M9", 89.560, 334.000],
    ["M9", 89.560, 340.000],
    ["M9", 89.560, 346.000],
    ["M9", 99.560, 334.000],
    ["M9", 99.560, 340.000],
    ["M9", 99.560, 346.000],
    ["M9", 129.560, 14.000],
    ["M9", 129.560, 20.000],
    ["M9", 129.560, 26.000],
    ["M9", 139.560, 14.000],
    ["M9", 139.560, 20.000],
    ["M9", 139.560, 26.000],
    ["M9", 129.560, 54.000],
    ["M9", 129.560, 60.000],
    ["M9", 129.560, 66.000],
    ["M9", 139.560, 54.000],
    ["M9", 139.560, 60.000],
    ["M9", 139.560, 66.000],
    ["M9", 129.560, 94.000],
    ["M9", 129.560, 100.000],
    ["M9", 129.560, 106.000],
    ["M9", 139.560, 94.000],
    ["M9", 139.560, 100.000],
    ["M9", 139.560, 106.000],
    ["M9", 129.560, 134.000],
    ["M9", 129.560, 140.000],
    ["M9", 129.560, 146.000],
    ["M9", 139.560, 134.000],
    ["M9", 139.560, 140.000],
    ["M9", 139.560, 146.000],
    ["M9", 129.560, 174.000],
    ["M9", 129.560, 180.000],
    ["M9", 129.560, 186.000],
    ["M9", 139.560, 174.000],
    ["M9", 139.560, 180.000],
    ["M9", 139.560, 186.000],
    ["M9", 129.560, 214.000],
    ["M9", 129.560, 220.000],
    ["M9", 129.560, 226.000],
    ["M9", 139.560, 214.000],
    ["M9", 139.560, 220.000],
    ["M9", 139.560, 226.000],
    ["M9", 129.560, 254.000],
    ["M9", 129.560, 260.000],
    ["M9", 129.560, 266.000],
    ["M9", 139.560, 254.000],
    ["M9", 139.560, 260.000],
    ["M9", 139.560, 266.000],
    ["M9", 129.560, 294.000],
    ["M9", 129.560, 300.000],
    ["M9", 129.560, 306.000],
    ["M9", 139.560, 294.000],
    ["M9", 139.560, 300.000],
    ["M9", 139.560, 306.000],
    ["M9", 129.560, 334.000],
    ["M9", 129.560, 340.000],
    ["M9", 129.560, 346.000],
    ["M9", 139.560, 334.000],
    ["M9", 139.560, 340.000],
    ["M9", 139.560, 346.000],
    ["M9", 169.560, 14.000],
    ["M9", 169.560, 20.000],
    ["M9", 169.560, 26.000],
    ["M9", 179.560, 14.000],
    ["M9", 179.560, 20.000],
    ["M9", 179.560, 26.000],
    ["M9", 169.560, 54.000],
    ["M9", 169.560, 60.000],
    ["M9", 169.560, 66.000],
    ["M9", 179.560, 54.000],
    ["M9", 179.560, 60.000],
    ["M9", 179.560, 66.000],
    ["M9", 169.560, 94.000],
    ["M9", 169.560, 100.000],
    ["M9", 169.560, 106.000],
    ["M9", 179.560, 94.000],
    ["M9", 179.560, 100.000],
    ["M9", 179.560, 106.000],
    ["M9", 169.560, 134.000],
    ["M9", 169.560, 140.000],
    ["M9", 169.560, 146.000],
    ["M9", 179.560, 134.000],
    ["M9", 179.560, 140.000],
    ["M9", 179.560, 146.000],
    ["M9", 169.560, 174.000],
    ["M9", 169.560, 180.000],
    ["M9", 169.560, 186.000],
    ["M9", 179.560, 174.000],
    ["M9", 179.560, 180.000],
    ["M9", 179.560, 186.000],
    ["M9", 169.560, 214.000],
    ["M9", 169.560, 220.000],
    ["M9", 169.560, 226.000],
    ["M9", 179.560, 214.000],
    ["M9", 179.560, 220.000],
    ["M9", 179.560, 226.000],
    ["M9", 169.560, 254.000],
    ["M9", 169.560, 260.000],
    ["M9", 169.560, 266.000],
    ["M9", 179.560, 254.000],
    ["M9", 179.560, 260.000],
    ["M9", 179.560, 266.000],
    ["M9", 169.560, 294.000],
    ["M9", 169.560, 300.000],
    ["M9", 169.560, 306.000],
    ["M9", 179.560, 294.000],
    ["M9", 179.560, 300.000],
    ["M9", 179.560, 306.000],
    ["M9", 169.560, 334.000],
    ["M9", 169.560, 340.000],
    ["M9", 169.560, 346.000],
    ["M9", 179.560, 334.000],
    ["M9", 179.560, 340.000],
    ["M9", 179.560, 346.000],
    ["M9", 209.560, 14.000],
    ["M9", 209.560, 20.000],
    ["M9", 209.560, 26.000],
    ["M9", 219.560, 14.000],
    ["M9", 219.560, 20.000],
    ["M9", 219.560, 26.000],
    ["M9", 209.560, 54.000],
    ["M9", 209.560, 60.000],
    ["M9", 209.560, 66.000],
    ["M9", 219.560, 54.000],
    ["M9", 219.560, 60.000],
    ["M9", 219.560, 66.000],
    ["M9", 209.560, 94.000],
    ["M9", 209.560, 100.000],
    ["M9", 209.560, 106.000],
    ["M9", 219.560, 94.000],
    ["M9", 219.560, 100.000],
    ["M9", 219.560, 106.000],
    ["M9", 209.560, 134.000],
    ["M9", 209.560, 140.000],
    ["M9", 209.560, 146.000],
    ["M9", 219.560, 134.000],
    ["M9", 219.560, 140.000],
    ["M9", 219.560, 146.000],
    ["M9", 209.560, 174.000],
    ["M9", 209.560, 180.000],
    ["M9", 209.560, 186.000],
    ["M9", 219.560, 174.000],
    ["M9", 219.560, 180.000],
    ["M9", 219.560, 186.000],
    ["M9", 209.560, 214.000],
    ["M9", 209.560, 220.000],
    ["M9", 209.560, 226.000],
    ["M9", 219.560, 214.000],
    ["M9", 219.560, 220.000],
    ["M9", 219.560, 226.000],
    ["M9", 209.560, 254.000],
    ["M9", 209.560, 260.000],
    ["M9", 209.560, 266.000],
    ["M9", 219.560, 254.000],
    ["M9", 219.560, 260.000],
    ["M9", 219.560, 266.000],
    ["M9", 209.560, 294.000],
    ["M9", 209.560, 300.000],
    ["M9", 209.560, 306.000],
    ["M9", 219.560, 294.000],
    ["M9", 219.560, 300.000],
    ["M9", 219.560, 306.000],
    ["M9", 209.560, 334.000],
    ["M9", 209.560, 340.000],
    ["M9", 209.560, 346.000],
    ["M9", 219.560, 334.000],
    ["M9", 219.560, 340.000],
    ["M9", 219.560, 346.000],
    ["M9", 249.560, 14.000],
    ["M9", 249.560, 20.000],
    ["M9", 249.560, 26.000],
    ["M9", 259.560, 14.000],
    ["M9", 259.560, 20.000],
    ["M9", 259.560, 26.000],
    ["M9", 249.560, 54.000],
    ["M9", 249.560, 60.000],
    ["M9", 249.560, 66.000],
    ["M9", 259.560, 54.000],
    ["M9", 259.560, 60.000],
    ["M9", 259.560, 66.000],
    ["M9", 249.560, 94.000],
    ["M9", 249.560, 100.000],
    ["M9", 249.560, 106.000],
    ["M9", 259.560, 94.000],
    ["M9", 259.560, 100.000],
    ["M9", 259.560, 106.000],
    ["M9", 249.560, 134.000],
    ["M9", 249.560, 140.000],
    ["M9", 249.560, 146.000],
    ["M9", 259.560, 134.000],
    ["M9", 259.560, 140.000],
    ["M9", 259.560, 146.000],
    ["M9", 249.560, 174.000],
    ["M9", 249.560, 180.000],
    ["M9", 249.560, 186.000],
    ["M9", 259.560, 174.000],
    ["M9", 259.560, 180.000],
    ["M9", 259.560, 186.000],
    ["M9", 249.560, 214.000],
    ["M9", 249.560, 220.000],
    ["M9", 249.560, 226.000],
    ["M9", 259.560, 214.000],
    ["M9", 259.560, 220.000],
    ["M9", 259.560, 226.000],
    ["M9", 249.560, 254.000],
    ["M9", 249.560, 260.000],
    ["M9", 249.560, 266.000],
    ["M9", 259.560, 254.000],
    ["M9", 259.560, 260.000],
    ["M9", 259.560, 266.000],
    ["M9", 249.560, 294.000],
    ["M9", 249.560, 300.000],
    ["M9", 249.560, 306.000],
    ["M9", 259.560, 294.000],
    ["M9", 259.560, 300.000],
    ["M9", 259.560, 306.000],
    ["M9", 249.560, 334.000],
    ["M9", 249.560, 340.000],
    ["M9", 249.560, 346.000],
    ["M9", 259.560, 334.000],
    ["M9", 259.560, 340.000],
    ["M9", 259.560, 346.000],
    ["M9", 289.560, 14.000],
    ["M9", 289.560, 20.000],
    ["M9", 289.560, 26.000],
    ["M9", 299.560, 14.000],
    ["M9", 299.560, 20.000],
    ["M9", 299.560, 26.000],
    ["M9", 289.560, 54.000],
    ["M9", 289.560, 60.000],
    ["M9", 289.560, 66.000],
    ["M9", 299.560, 54.000],
    ["M9", 299.560, 60.000],
    ["M9", 299.560, 66.000],
    ["M9", 289.560, 94.000],
    ["M9", 289.560, 100.000],
    ["M9", 289.560, 106.000],
    ["M9", 299.560, 94.000],
    ["M9", 299.560, 100.000],
    ["M9", 299.560, 106.000],
    ["M9", 289.560, 134.000],
    ["M9", 289.560, 140.000],
    ["M9", 289.560, 146.000],
    ["M9", 299.560, 134.000],
    ["M9", 299.560, 140.000],
    ["M9", 299.560, 146.000],
    ["M9", 289.560, 174.000],
    ["M9", 289.560, 180.000],
    ["M9", 289.560, 186.000],
    ["M9", 299.560, 174.000],
    ["M9", 299.560, 180.000],
    ["M9", 299.560, 186.000],
    ["M9", 289.560, 214.000],
    ["M9", 289.560, 220.000],
    ["M9", 289.560, 226.000],
    ["M9", 299.560, 214.000],
    ["M9", 299.560, 220.000],
    ["M9", 299.560, 226.000],
    ["M9", 289.560, 254.000],
    ["M9", 289.560, 260.000],
    ["M9", 289.560, 266.000],
    ["M9", 299.560, 254.000],
    ["M9", 299.560, 260.000],
    ["M9", 299.560, 266.000],
    ["M9", 289.560, 294.000],
    ["M9", 289.560, 300.000],
    ["M9", 289.560, 306.000],
    ["M9", 299.560, 294.000],
    ["M9", 299.560, 300.000],
    ["M9", 299.560, 306.000],
    ["M9", 289.560, 334.000],
    ["M9", 289.560, 340.000],
    ["M9", 289.560, 346.000],
    ["M9", 299.560, 334.000],
    ["M9", 299.560, 340.000],
    ["M9", 299.560, 346.000],
    ["M9", 329.560, 14.000],
    ["M9", 329.560, 20.000],
    ["M9", 329.560, 26.000],
    ["M9", 339.560, 14.000],
    ["M9", 339.560, 20.000],
    ["M9", 339.560, 26.000],
    ["M9", 329.560, 54.000],
    ["M9", 329.560, 60.000],
    ["M9", 329.560, 66.000],
    ["M9", 339.560, 54.000],
    ["M9", 339.560, 60.000],
    ["M9", 339.560, 66.000],
    ["M9", 329.560, 94.000],
    ["M9", 329.560, 100.000],
    ["M9", 329.560, 106.000],
    ["M9", 339.560, 94.000],
    ["M9", 339.560, 100.000],
    ["M9", 339.560, 106.000],
    ["M9", 329.560, 134.000],
    ["M9", 329.560, 140.000],
    ["M9", 329.560, 146.000],
    ["M9", 339.560, 134.000],
    ["M9", 339.560, 140.000],
    ["M9", 339.560, 146.000],
    ["M9", 329.560, 174.000],
    ["M9", 329.560, 180.000],
    ["M9", 329.560, 186.000],
    ["M9", 339.560, 174.000],
    ["M9", 339.560, 180.000],
    ["M9", 339.560, 186.000],
    ["M9", 329.560, 214.000],
    ["M9", 329.560, 220.000],
    ["M9", 329.560, 226.000],
    ["M9", 339.560, 214.000],
    ["M9", 339.560, 220.000],
    ["M9", 339.560, 226.000],
    ["M9", 329.560, 254.000],
    ["M9", 329.560, 260.000],
    ["M9", 329.560, 266.000],
    ["M9", 339.560, 254.000],
    ["M9", 339.560, 260.000],
    ["M9", 339.560, 266.000],
    ["M9", 329.560, 294.000],
    ["M9", 329.560, 300.000],
    ["M9", 329.560, 306.000],
    ["M9", 339.560, 294.000],
    ["M9", 339.560, 300.000],
    ["M9", 339.560, 306.000],
    ["M9", 329.560, 334.000],
    ["M9", 329.560, 340.000],
    ["M9", 329.560, 346.000],
    ["M9", 339.560, 334.000],
    ["M9", 339.560, 340.000],
    ["M9", 339.560, 346.000],
]
sources.VSS = [
    ["M9", 27.160, 34.000],
    ["M9", 27.160, 40.000],
    ["M9", 27.160, 46.000],
    ["M9", 37.160, 34.000],
    ["M9", 37.160, 40.000],
    ["M9", 37.160, 46.000],
    ["M9", 27.160, 74.000],
    ["M9", 27.160, 80.000],
    ["M9", 27.160, 86.000],
    ["M9", 37.160, 74.000],
    ["M9", 37.160, 80.000],
    ["M9", 37.160, 86.000],
    ["M9", 27.160, 114.000],
    ["M9", 27.160, 120.000],
    ["M9", 27.160, 126.000],
    ["M9", 37.160, 114.000],
    ["M9", 37.160, 120.000],
    ["M9", 37.160, 126.000],
    ["M9", 27.160, 154.000],
    ["M9", 27.160, 160.000],
    ["M9", 27.160, 166.000],
    ["M9", 37.160, 154.000],
    ["M9", 37.160, 160.000],
    ["M9", 37.160, 166.000],
    ["M9", 27.160, 194.000],
    ["M9", 27.160, 200.000],
    ["M9", 27.160, 206.000],
    ["M9", 37.160, 194.000],
    ["M9", 37.160, 200.000],
    ["M9", 37.160, 206.000],
    ["M9", 27.160, 234.000],
    ["M9", 27.160, 240.000],
    ["M9", 27.160, 246.000],
    ["M9", 37.160, 234.000],
    ["M9", 37.160, 240.000],
    ["M9", 37.160, 246.000],
    ["M9", 27.160, 274.000],
    ["M9", 27.160, 280.000],
    ["M9", 27.160, 286.000],
    ["M9", 37.160, 274.000],
    ["M9", 37.160, 280.000],
    ["M9", 37.160, 286.000],
    ["M9", 27.160, 314.000],
    ["M9", 27.160, 320.000],
    ["M9", 27.160, 326.000],
    ["M9", 37.160, 314.000],
    ["M9", 37.160, 320.000],
    ["M9", 37.160, 326.000],
    ["M9", 67.160, 34.000],
    ["M9", 67.160, 40.000],
    ["M9", 67.160, 46.000],
    ["M9", 77.160, 34.000],
    ["M9", 77.160, 40.000],
    ["M9", 77.160, 46.000],
    ["M9", 67.160, 74.000],
    ["M9", 67.160, 80.000],
    ["M9", 67.160, 86.000],
    ["M9", 77.160, 74.000],
    ["M9", 77.160, 80.000],
    ["M9", 77.160, 86.000],
    ["M9", 67.160, 114.000],
    ["M9", 67.160, 120.000],
    ["M9", 67.160, 126.000],
    ["M9", 77.160, 114.000],
    ["M9", 77.160, 120.000],
    ["M9", 77.160, 126.000],
    ["M9", 67.160, 154.000],
    ["M9", 67.160, 160.000],
    ["M9", 67.160, 166.000],
    ["M9", 77.160, 154.000],
    ["M9", 77.160, 160.000],
    ["M9", 77.160, 166.000],
    ["M9", 67.160, 194.000],
    ["M9", 67.160, 200.000],
    ["M9", 67.160, 206.000],
    ["M9", 77.160, 194.000],
    ["M9", 77.160, 200.000],
    ["M9", 77.160, 206.000],
    ["M9", 67.160, 234.000],
    ["M9", 67.160, 240.000],
    ["M9", 67.160, 246.000],
    ["M9", 77.160, 234.000],
    ["M9", 77.160, 240.000],
    ["M9", 77.160, 246.000],
    ["M9", 67.160, 274.000],
    ["M9", 67.160, 280.000],
    ["M9", 67.160, 286.000],
    ["M9", 77.160, 274.000],
    ["M9", 77.160, 280.000],
    ["M9", 77.160, 286.000],
    ["M9", 67.160, 314.000],
    ["M9", 67.160, 320.000],
    ["M9", 67.160, 326.000],
    ["M9", 77.160, 314.000],
    ["M9", 77.160, 320.000],
    ["M9", 77.160, 326.000],
    ["M9", 107.160, 34.000],
    ["M9", 107.160, 40.000],
    ["M9", 107.160, 46.000],
    ["M9", 117.160, 34.000],
    ["M9", 117.160, 40.000],
    ["M9", 117.160, 46.000],
    ["M9", 107.160, 74.000],
    ["M9", 107.160, 80.000],
    ["M9", 107.160, 86.000],
    ["M9", 117.160, 74.000],
    ["M9", 117.160, 80.000],
    ["M9", 117.160, 86.000],
    ["M9", 107.160, 114.000],
    ["M9", 107.160, 120.000],
    ["M9", 107.160, 126.000],
    ["M9", 117.160, 114.000],
    ["M9", 117.160, 120.000],
    ["M9", 117.160, 126.000],
    ["M9", 107.160, 154.000],
    ["M9", 107.160, 160.000],
    ["M9", 107.160, 166.000],
    ["M9", 117.160, 154.000],
    ["M9", 117.160, 160.000],
    ["M9", 117.160, 166.000],
    ["M9", 107.160, 194.000],
    ["M9", 107.160, 200.000],
    ["M9", 107.160, 206.000],
    ["M9", 117.160, 194.000],
    ["M9", 117.160, 200.000],
    ["M9", 117.160, 206.000],
    ["M9", 107.160, 234.000],
    ["M9", 107.160, 240.000],
    ["M9", 107.160, 246.000],
    ["M9", 117.160, 234.000],
    ["M9", 117.160, 240.000],
    ["M9", 117.160, 246.000],
    ["M9", 107.160, 274.000],
    ["M9", 107.160, 280.000],
    ["M9", 107.160, 286.000],
    ["M9", 117.160, 274.000],
    ["M9", 117.160, 280.000],
    ["M9", 117.160, 286.000],
    ["M9", 107.160, 314.000],
    ["M9", 107.160, 320.000],
    ["M9", 107.160, 326.000],
    ["M9", 117.160, 314.000],
    ["M9", 117.160, 320.000],
    ["M9", 117.160, 326.000],
    ["M9", 147.160, 34.000],
    ["M9", 147.160, 40.000],
    ["M9", 147.160, 46.000],
    ["M9", 157.160, 34.000],
    ["M9", 157.160, 40.000],
    ["M9", 157.160, 46.000],
    ["M9", 147.160, 74.000],
    ["M9", 147.160, 80.000],
    ["M9", 147.160, 86.000],
    ["M9", 157.160, 74.000],
    ["M9", 157.160, 80.000],
    ["M9", 157.160, 86.000],
    ["M9", 147.160, 114.000],
    ["M9", 147.160, 120.000],
    ["M9", 147.160, 126.000],
    ["M9", 157.160, 114.000],
    ["M9", 157.160, 120.000],
    ["M9", 157.160, 126.000],
    ["M9", 147.160, 154.000],
    ["M9", 147.160, 160.000],
    ["M9", 147.160, 166.000],
    ["M9", 157.160, 154.000],
    ["M9", 157.160, 160.000],
    ["M9", 157.160, 166.000],
    ["M9", 147.160, 194.000],
    ["M9", 147.160, 200.000],
    ["M9", 147.160, 206.000],
    ["M9", 157.160, 194.000],
    ["M9", 157.160, 200.000],
    ["M9", 157.160, 206.000],
    ["M9", 147.160, 234.000],
    ["M9", 147.160, 240.000],
    ["M9", 147.160, 246.000],
    ["M9", 157.160, 234.000],
    ["M9", 157.160, 240.000],
    ["M9", 157.160, 246.000],
    ["M9", 147.160, 274.000],
    ["M9", 147.160, 280.000],
    ["M9", 147.160, 286.000],
    ["M9", 157.160, 274.000],
    ["M9", 157.160, 280.000],
    ["M9", 157.160, 286.000],
    ["M9", 147.160, 314.000],
    ["M9", 147.160, 320.000],
    ["M9", 147.160, 326.000],
    ["M9", 157.160, 314.000],
    ["M9", 157.160, 320.000],
    ["M9", 157.160, 326.000],
    ["M9", 187.160, 34.000],
    ["M9", 187.160, 40.000],
    ["M9", 187.160, 46.000],
    ["M9", 197.160, 34.000],
    ["M9", 197.160, 40.000],
    ["M9", 197.160, 46.000],
    ["M9", 187.160, 74.000],
    ["M9", 187.160, 80.000],
    ["M9", 187.160, 86.000],
    ["M9", 197.160, 74.000],
    ["M9", 197.160, 80.000],
    ["M9", 197.160, 86.000],
    ["M9", 187.160, 114.000],
    ["M9", 187.160, 120.000],
    ["M9", 187.160, 126.000],
    ["M9", 197.160, 114.000],
    ["M9", 197.160, 120.000],
    ["M9", 197.160, 126.000],
    ["M9", 187.160, 154.000],
    ["M9", 187.160, 160.000],
    ["M9", 187.160, 166.000],
    ["M9", 197.160, 154.000],
    ["M9", 197.160, 160.000],
    ["M9", 197.160, 166.000],
    ["M9", 187.160, 194.000],
    ["M9", 187.160, 200.000],
    ["M9", 187.160, 206.000],
    ["M9", 197.160, 194.000],
    ["M9", 197.160, 200.000],
    ["M9", 197.160, 206.000],
    ["M9", 187.160, 234.000],
    ["M9", 187.160, 240.000],
    ["M9", 187.160, 246.000],
    ["M9", 197.160, 234.000],
    ["M9", 197.160, 240.000],
    ["M9", 197.160, 246.000],
    ["M9", 187.160, 274.000],
    ["M9", 187.160, 280.000],
    ["M9", 187.160, 286.000],
    ["M9", 197.160, 274.000],
    ["M9", 197.160, 280.000],
    ["M9", 197.160, 286.000],
    ["M9", 187.160, 314.000],
    ["M9", 187.160, 320.000],
    ["M9", 187.160, 326.000],
    ["M9", 197.160, 314.000],
    ["M9", 197.160, 320.000],
    ["M9", 197.160, 326.000],
    ["M9", 227.160, 34.000],
    ["M9", 227.160, 40.000],
    ["M9", 227.160, 46.000],
    ["M9", 237.160, 34.000],
    ["M9", 237.160, 40.000],
    ["M9", 237.160, 46.000],
    ["M9", 227.160, 74.000],
    ["M9", 227.160, 80.000],
    ["M9", 227.160, 86.000],
    ["M9", 237.160, 74.000],
    ["M9", 237.160, 80.000],
    ["M9", 237.160, 86.000],
    ["M9", 227.160, 114.000],
    ["M9", 227.160, 120.000],
    ["M9", 227.160, 126.000],
    ["M9", 237.160, 114.000],
    ["M9", 237.160, 120.000],
    ["M9", 237.160, 126.000],
    ["M9", 227.160, 154.000],
    ["M9", 227.160, 160.000],
    ["M9", 227.160, 166.000],
    ["M9", 237.160, 154.000],
    ["M9", 237.160, 160.000],
    ["M9", 237.160, 166.000],
    ["M9", 227.160, 194.000],
    ["M9", 227.160, 200.000],
    ["M9", 227.160, 206.000],
    ["M9", 237.160, 194.000],
    ["M9", 237.160, 200.000],
    ["M9", 237.160, 206.000],
    ["M9", 227.160, 234.000],
    ["M9", 227.160, 240.000],
    ["M9", 227.160, 246.000],
    ["M9", 237.160, 234.000],
    ["M9", 237.160, 240.000],
    ["M9", 237.160, 246.000],
    ["M9", 227.160, 274.000],
    ["M9", 227.160, 280.000],
    ["M9", 227.160, 286.000],
    ["M9", 237.160, 274.000],
    ["M9", 237.160, 280.000],
    ["M9", 237.160, 286.000],
    ["M9", 227.160, 314.000],
    ["M9", 227.160, 320.000],
    ["M9", 227.160, 326.000],
    ["M9", 237.160, 314.000],
    ["M9", 237.160, 320.000],
    ["M9", 237.160, 326.000],
    ["M9", 267.160, 34.000],
    ["M9", 267.160, 40.000],
    ["M9", 267.160, 46.000],
    ["M9", 277.160, 34.000],
    ["M9", 277.160, 40.000],
    ["M9", 277.160, 46.000],
    ["M9", 267.160, 74.000],
    ["M9", 267.160, 80.000],
    ["M9", 267.160, 86.000],
    ["M9", 277.160, 74.000],
    ["M9", 277.160, 80.000],
    ["M9", 277.160, 86.000],
    ["M9", 267.160, 114.000],
    ["M9", 267.160, 120.000],
    ["M9", 267.160, 126.000],
    ["M9", 277.160, 114.000],
    ["M9", 277.160, 120.000],
    ["M9", 277.160, 126.000],
    ["M9", 267.160, 154.000],
    ["M9", 267.160, 160.000],
    ["M9", 267.160, 166.000],
    ["M9", 277.160, 154.000],
    ["M9", 277.160, 160.000],
    ["M9", 277.160, 166.000],
    ["M9", 267.160, 194.000],
    ["M9", 267.160, 200.000],
    ["M9", 267.160, 206.000],
    ["M9", 277.160, 194.000],
    ["M9", 277.160, 200.000],
    ["M9", 277.160, 206.000],
    ["M9", 267.160, 234.000],
    ["M9", 267.160, 240.000],
    ["M9", 267.160, 246.000],
    ["M9", 277.160, 234.000],
    ["M9", 277.160, 240.000],
    ["M9", 277.160, 246.000],
    ["M9", 267.160, 274.000],
    ["M9", 267.160, 280.000],
    ["M9", 267.160, 286.000],
    ["M9", 277.160, 274.000],
    ["M9", 277.160, 280.000],
    ["M9", 277.160, 286.000],
    ["M9", 267.160, 314.000],
    ["M9", 267.160, 320.000],
    ["M9", 267.160, 326.000],
    ["M9", 277.160, 314.000],
    ["M9", 277.160, 320.000],
    ["M9", 277.160, 326.000],
    ["M9", 307.160, 34.000],
    ["M9", 307.160, 40.000],
    ["M9", 307.160, 46.000],
    ["M9", 317.160, 34.000],
    ["M9", 317.160, 40.000],
    ["M9", 317.160, 46.000],
    ["M9", 307.160, 74.000],
    ["M9", 307.160, 80.000],
    ["M9", 307.160, 86.000],
    ["M9", 317.160, 74.000],
    ["M9", 317.160, 80.000],
    ["M9", 317.160, 86.000],
    ["M9", 307.160, 114.000],
    ["M9", 307.160, 120.000],
    ["M9", 307.160, 126.000],
    ["M9", 317.160, 114.000],
    ["M9", 317.160, 120.000],
    ["M9", 317.160, 126.000],
    ["M9", 307.160, 154.000],
    ["M9", 307.160, 160.000],
    ["M9", 307.160, 166.000],
    ["M9", 317.160, 154.000],
    ["M9", 317.160, 160.000],
    ["M9", 317.160, 166.000],
    ["M9", 307.160, 194.000],
    ["M9", 307.160, 200.000],
    ["M9", 307.160, 206.000],
    ["M9", 317.160, 194.000],
    ["M9", 317.160, 200.000],
    ["M9", 317.160, 206.000],
    ["M9", 307.160, 234.000],
    ["M9", 307.160, 240.000],
    ["M9", 307.160, 246.000],
    ["M9", 317.160, 234.000],
    ["M9", 317.160, 240.000],
    ["M9", 317.160, 246.000],
    ["M9", 307.160, 274.000],
    ["M9", 307.160, 280.000],
    ["M9", 307.160, 286.000],
    ["M9", 317.160, 274.000],
    ["M9", 317.160, 280.000],
    ["M9", 317.160, 286.000],
    ["M9", 307.160, 314.000],
    ["M9", 307.160, 320.000],
    ["M9", 307.160, 326.000],
    ["M9", 317.160, 314.000],
    ["M9", 317.160, 320.000],
    ["M9", 317.160, 326.000],
    ["M9", 347.160, 34.000],
    ["M9", 347.160, 40.000],
    ["M9", 347.160, 46.000],
    ["M9", 357.160, 34.000],
    ["M9", 357.160, 40.000],
    ["M9", 357.160, 46.000],
    ["M9", 347.160, 74.000],
    ["M9", 347.160, 80.000],
    ["M9", 347.160, 86.000],
    ["M9", 357.160, 74.000],
    ["M9", 357.160, 80.000],
    ["M9", 357.160, 86.000],
    ["M9", 347.160, 114.000],
    ["M9", 347.160, 120.000],
    ["M9", 347.160, 126.000],
    ["M9", 357.160, 114.000],
    ["M9", 357.160, 120.000],
    ["M9", 357.160, 126.000],
    ["M9", 347.160, 154.000],
    ["M9", 347.160, 160.000],
    ["M9", 347.160, 166.000],
    ["M9", 357.160, 154.000],
    ["M9", 357.160, 160.000],
    ["M9", 357.160, 166.000],
    ["M9", 347.160, 194.000],
    ["M9", 347.160, 200.000],
    ["M9", 347.160, 206.000],
    ["M9", 357.160, 194.000],
    ["M9", 357.160, 200.000],
    ["M9", 357.160, 206.000],
    ["M9", 347.160, 234.000],
    ["M9", 347.160, 240.000],
    ["M9", 347.160, 246.000],
    ["M9", 357.160, 234.000],
    ["M9", 357.160, 240.000],
    ["M9", 357.160, 246.000],
    ["M9", 347.160, 274.000],
    ["M9", 347.160, 280.000],
    ["M9", 347.160, 286.000],
    ["M9", 357.160, 274.000],
    ["M9", 357.160, 280.000],
    ["M9", 357.160, 286.000],
    ["M9", 347.160, 314.000],
    ["M9", 347.160, 320.000],
    ["M9", 347.160, 326.000],
    ["M9", 357.160, 314.000],
    ["M9", 357.160, 320.000],
    ["M9", 357.160, 326.000],
]

# Hardened partition, from its routed hand-off views
[[macro]]
name = "arb_feed"
lef  = "build/arb_feed/views/arb_feed.lef"
gds  = "build/arb_feed/views/arb_feed.gds"
lib  = { slow = "build/arb_feed/views/arb_feed_slow.lib", typical = "build/arb_feed/views/arb_feed_typical.lib", fast = "build/arb_feed/views/arb_feed_fast.lib" }

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis by the project's own database script"

# Register interface
[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each response is always zero"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the two low address bits are not decoded"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_sync.stage1_reg"]
reason = "the core reset is released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_clock_reset.u_axil_sync.stage1_reg"]
reason = "the AXI4-Lite reset is synchronized on clk, combined with the core reset and stretched"

# Each top scan chain enters u_feed0 first, as the RTL connects it, so that
# the scan inputs reach the partition's clock domain through its pin. The
# functional mode bounds the port's wire without a clock (constraints, 'Scan
# ports'), and the chain's first flop inside the partition takes the bit only
# while scan_en is high, which the functional mode holds low. The shift mode
# times the port against clk.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_feed0.scan_in"]
modes  = ["func"]
reason = "scan data, read by the partition's first chain flop only in shift mode; timed against clk in the shift mode"
