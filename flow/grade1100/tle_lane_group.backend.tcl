# tle_lane_group, 1.1 GHz grade: back-end settings

# Hold repair pads only the ends that miss. Padding at ends that already
# met hold took up to 230 ps of the scan inputs' setup at SS.
set hold_pad_missed_only 1


# Extraction gives the vias the platform's resistance, as sign-off's does
set extraction_via_resistance 1
