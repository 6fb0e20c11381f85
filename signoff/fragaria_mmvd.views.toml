# Committed hand-off views against the ones that make views has just built
[[rebuilt]]
committed = "views/fragaria_mmvd.lef"
built = "build/views/fragaria_mmvd.lef"

[[rebuilt]]
committed = "views/fragaria_mmvd_ss.lib"
built = "build/views/fragaria_mmvd_ss.lib"

[[rebuilt]]
committed = "views/fragaria_mmvd_tt.lib"
built = "build/views/fragaria_mmvd_tt.lib"

[[rebuilt]]
committed = "views/fragaria_mmvd_ff.lib"
built = "build/views/fragaria_mmvd_ff.lib"

[[rebuilt]]
committed = "views/fragaria_mmvd_func.sdc"
built = "build/views/fragaria_mmvd_func.sdc"

[[rebuilt]]
committed = "views/fragaria_mmvd_shift.sdc"
built = "build/views/fragaria_mmvd_shift.sdc"
