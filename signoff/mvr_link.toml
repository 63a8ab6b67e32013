include = "signoff/mvr_link.limits.toml"
design = "designs/mvr_link.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
