# tle_lane_group, 1.1 GHz grade: back-end settings

# Hold repair pads only the ends that miss. Padding at ends that already
# met hold took up to 230 ps of the scan inputs' setup at SS.
set hold_pad_missed_only 1
