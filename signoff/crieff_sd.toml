include = "signoff/crieff_sd.limits.toml"
design = "design.json"

[files]
synth = "build/crieff_sd/synth/crieff_sd.v"
def = "build/crieff_sd/final.def"
gds = "build/crieff_sd/final.gds"

# KIT SRAMS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# DECKS
# The main rules only, as a release run of this size takes them, so that a whole run of a
# revision fits in about 40 minutes.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps every register for its scan twin and stitches the chains after global placement"

# CROSSINGS
# No [[crossing]] entry is needed. rst_n is a synchronous input timed against clk in func, and in shift
# every port, the scan ports included, is timed against scan_clk, so no input is asynchronous in its
# mode, and the two clocks never run in the same mode.

# HAND-OFF VIEWS
# The committed abstract, timing models and pin file against those that make views builds.
[[rebuilt]]
committed = "views/crieff_sd/*.lef"
built = "build/crieff_sd/views/*.lef"

[[rebuilt]]
committed = "views/crieff_sd/*.lib"
built = "build/crieff_sd/views/*.lib"

[[rebuilt]]
committed = "views/crieff_sd/*.csv"
built = "build/crieff_sd/views/*.csv"
