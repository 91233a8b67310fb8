# ============================================================================
# tof_depth.design.toml
# Macros, crossings and supply feeds for sign-off, common to both grades
# ============================================================================

# The design description and the modes follow the grade: each configuration
# includes the grade's own file (signoff/grade_1066.toml or
# signoff/grade_1200.toml) beside this one.

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Inputs that no logic reads
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
    "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
    "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]"
]
reason = "no register has a field above bit 18; MOD_FREQ_KHZ, bits 18:0, is the widest"

[[allow]]
what = "unread_input"
names = [
    "s_pixel_tdata[12]", "s_pixel_tdata[13]", "s_pixel_tdata[14]",
    "s_pixel_tdata[15]", "s_pixel_tdata[28]", "s_pixel_tdata[29]",
    "s_pixel_tdata[30]", "s_pixel_tdata[31]", "s_pixel_tdata[44]",
    "s_pixel_tdata[45]", "s_pixel_tdata[46]", "s_pixel_tdata[47]",
    "s_pixel_tdata[60]", "s_pixel_tdata[61]", "s_pixel_tdata[62]",
    "s_pixel_tdata[63]", "s_pixel_tdata[76]", "s_pixel_tdata[77]",
    "s_pixel_tdata[78]", "s_pixel_tdata[79]", "s_pixel_tdata[92]",
    "s_pixel_tdata[93]", "s_pixel_tdata[94]", "s_pixel_tdata[95]",
    "s_pixel_tdata[108]", "s_pixel_tdata[109]", "s_pixel_tdata[110]",
    "s_pixel_tdata[111]", "s_pixel_tdata[124]", "s_pixel_tdata[125]",
    "s_pixel_tdata[126]", "s_pixel_tdata[127]"
]
reason = "the upper four bits of every 16-bit tap container are ignored by the specification (section 2.3)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_request_level", "u_config_sync.status_request_level",
        "u_register_file.cfg_ack_level", "u_register_file.commit_pending_level",
        "u_register_file.enable_level", "u_register_file.status_ack_level"]
reason = "levels of the two four-phase handshakes and the ENABLE level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.staged_fill_depth", "u_register_file.staged_guide_shift",
        "u_register_file.staged_height", "u_register_file.staged_match_window",
        "u_register_file.staged_peak_threshold", "u_register_file.staged_range"]
to = ["u_config_sync.cfg_next"]
reason = "the staging copy is held while the configuration handshake is up and is captured when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_frame", "u_config_sync.snapshot_records",
        "u_config_sync.snapshot_untracked", "u_config_sync.snapshot_list_count",
        "u_config_sync.snapshot_errors"]
to = ["u_register_file.frame_count", "u_register_file.spot_count",
      "u_register_file.untracked_count", "u_register_file.list_count",
      "u_register_file.errors"]
reason = "the status snapshot is held until acknowledged and is captured when the synchronized request rises"

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# Each rail is fed where the chip's core pillars land, not along every strap:
# a 40 um array with VDD and VSS alternating, a VDD pillar at (20, 20). A
# pillar reaches the nearest M9 strap of its net, and its 20 um pad is taken
# as three points 8 um apart along that strap.
[power]
sources.VDD = [
    ["M9",  21.36,  12.0], ["M9",  21.36,  20.0], ["M9",  21.36,  28.0],
    ["M9",  98.16,  12.0], ["M9",  98.16,  20.0], ["M9",  98.16,  28.0],
    ["M9", 174.96,  12.0], ["M9", 174.96,  20.0], ["M9", 174.96,  28.0],
    ["M9",  59.76,  52.0], ["M9",  59.76,  60.0], ["M9",  59.76,  68.0],
    ["M9", 136.56,  52.0], ["M9", 136.56,  60.0], ["M9", 136.56,  68.0],
    ["M9", 226.16,  52.0], ["M9", 226.16,  60.0], ["M9", 226.16,  68.0],
    ["M9",  21.36,  92.0], ["M9",  21.36, 100.0], ["M9",  21.36, 108.0],
    ["M9",  98.16,  92.0], ["M9",  98.16, 100.0], ["M9",  98.16, 108.0],
    ["M9", 174.96,  92.0], ["M9", 174.96, 100.0], ["M9", 174.96, 108.0],
]

sources.VSS = [
    ["M9",  56.56,  12.0], ["M9",  56.56,  20.0], ["M9",  56.56,  28.0],
    ["M9", 146.16,  12.0], ["M9", 146.16,  20.0], ["M9", 146.16,  28.0],
    ["M9", 222.96,  12.0], ["M9", 222.96,  20.0], ["M9", 222.96,  28.0],
    ["M9",  18.16,  52.0], ["M9",  18.16,  60.0], ["M9",  18.16,  68.0],
    ["M9",  94.96,  52.0], ["M9",  94.96,  60.0], ["M9",  94.96,  68.0],
    ["M9", 184.56,  52.0], ["M9", 184.56,  60.0], ["M9", 184.56,  68.0],
    ["M9",  56.56,  92.0], ["M9",  56.56, 100.0], ["M9",  56.56, 108.0],
    ["M9", 146.16,  92.0], ["M9", 146.16, 100.0], ["M9", 146.16, 108.0],
    ["M9", 222.96,  92.0], ["M9", 222.96, 100.0], ["M9", 222.96, 108.0],
]
