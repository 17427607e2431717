# Written by make power_sources (flow/lib/power_sources.tcl) from the routed
# database: the feed points of the chip's bump array on the block's M9 straps.
[power]
sources.VDD = [["M9", 18.199, 9.525], ["M9", 18.199, 13.525], ["M9", 18.199, 17.525], ["M9", 18.199, 21.525], ["M9", 18.199, 25.525], ["M9", 11.949, 9.525], ["M9", 11.949, 13.525], ["M9", 11.949, 17.525], ["M9", 11.949, 21.525], ["M9", 11.949, 25.525], ["M9", 5.699, 9.525], ["M9", 5.699, 13.525], ["M9", 5.699, 17.525], ["M9", 5.699, 21.525], ["M9", 5.699, 25.525], ["M9", 118.199, 9.525], ["M9", 118.199, 13.525], ["M9", 118.199, 17.525], ["M9", 118.199, 21.525], ["M9", 118.199, 25.525], ["M9", 111.949, 9.525], ["M9", 111.949, 13.525], ["M9", 111.949, 17.525], ["M9", 111.949, 21.525], ["M9", 111.949, 25.525], ["M9", 105.699, 9.525], ["M9", 105.699, 13.525], ["M9", 105.699, 17.525], ["M9", 105.699, 21.525], ["M9", 105.699, 25.525], ["M9", 218.199, 9.525], ["M9", 218.199, 13.525], ["M9", 218.199, 17.525], ["M9", 218.199, 21.525], ["M9", 218.199, 25.525], ["M9", 211.949, 9.525], ["M9", 211.949, 13.525], ["M9", 211.949, 17.525], ["M9", 211.949, 21.525], ["M9", 211.949, 25.525], ["M9", 205.699, 9.525], ["M9", 205.699, 13.525], ["M9", 205.699, 17.525], ["M9", 205.699, 21.525], ["M9", 205.699, 25.525], ["M9", 318.199, 9.525], ["M9", 318.199, 13.525], ["M9", 318.199, 17.525], ["M9", 318.199, 21.525], ["M9", 318.199, 25.525], ["M9", 311.949, 9.525], ["M9", 311.949, 13.525], ["M9", 311.949, 17.525], ["M9", 311.949, 21.525], ["M9", 311.949, 25.525], ["M9", 305.699, 9.525], ["M9", 305.699, 13.525], ["M9", 305.699, 17.525], ["M9", 305.699, 21.525], ["M9", 305.699, 25.525], ["M9", 68.199, 59.525], ["M9", 68.199, 63.525], ["M9", 68.199, 67.525], ["M9", 68.199, 71.525], ["M9", 68.199, 75.525], ["M9", 61.949, 59.525], ["M9", 61.949, 63.525], ["M9", 61.949, 67.525], ["M9", 61.949, 71.525], ["M9", 61.949, 75.525], ["M9", 55.699, 59.525], ["M9", 55.699, 63.525], ["M9", 55.699, 67.525], ["M9", 55.699, 71.525], ["M9", 55.699, 75.525], ["M9", 168.199, 59.525], ["M9", 168.199, 63.525], ["M9", 168.199, 67.525], ["M9", 168.199, 71.525], ["M9", 168.199, 75.525], ["M9", 161.949, 59.525], ["M9", 161.949, 63.525], ["M9", 161.949, 67.525], ["M9", 161.949, 71.525], ["M9", 161.949, 75.525], ["M9", 155.699, 59.525], ["M9", 155.699, 63.525], ["M9", 155.699, 67.525], ["M9", 155.699, 71.525], ["M9", 155.699, 75.525], ["M9", 268.199, 59.525], ["M9", 268.199, 63.525], ["M9", 268.199, 67.525], ["M9", 268.199, 71.525], ["M9", 268.199, 75.525], ["M9", 261.949, 59.525], ["M9", 261.949, 63.525], ["M9", 261.949, 67.525], ["M9", 261.949, 71.525], ["M9", 261.949, 75.525], ["M9", 255.699, 59.525], ["M9", 255.699, 63.525], ["M9", 255.699, 67.525], ["M9", 255.699, 71.525], ["M9", 255.699, 75.525]]
sources.VSS = [["M9", 71.324, 9.525], ["M9", 71.324, 13.525], ["M9", 71.324, 17.525], ["M9", 71.324, 21.525], ["M9", 71.324, 25.525], ["M9", 65.074, 9.525], ["M9", 65.074, 13.525], ["M9", 65.074, 17.525], ["M9", 65.074, 21.525], ["M9", 65.074, 25.525], ["M9", 58.824, 9.525], ["M9", 58.824, 13.525], ["M9", 58.824, 17.525], ["M9", 58.824, 21.525], ["M9", 58.824, 25.525], ["M9", 171.324, 9.525], ["M9", 171.324, 13.525], ["M9", 171.324, 17.525], ["M9", 171.324, 21.525], ["M9", 171.324, 25.525], ["M9", 165.074, 9.525], ["M9", 165.074, 13.525], ["M9", 165.074, 17.525], ["M9", 165.074, 21.525], ["M9", 165.074, 25.525], ["M9", 158.824, 9.525], ["M9", 158.824, 13.525], ["M9", 158.824, 17.525], ["M9", 158.824, 21.525], ["M9", 158.824, 25.525], ["M9", 271.324, 9.525], ["M9", 271.324, 13.525], ["M9", 271.324, 17.525], ["M9", 271.324, 21.525], ["M9", 271.324, 25.525], ["M9", 265.074, 9.525], ["M9", 265.074, 13.525], ["M9", 265.074, 17.525], ["M9", 265.074, 21.525], ["M9", 265.074, 25.525], ["M9", 258.824, 9.525], ["M9", 258.824, 13.525], ["M9", 258.824, 17.525], ["M9", 258.824, 21.525], ["M9", 258.824, 25.525], ["M9", 21.324, 59.525], ["M9", 21.324, 63.525], ["M9", 21.324, 67.525], ["M9", 21.324, 71.525], ["M9", 21.324, 75.525], ["M9", 15.074, 59.525], ["M9", 15.074, 63.525], ["M9", 15.074, 67.525], ["M9", 15.074, 71.525], ["M9", 15.074, 75.525], ["M9", 8.824, 59.525], ["M9", 8.824, 63.525], ["M9", 8.824, 67.525], ["M9", 8.824, 71.525], ["M9", 8.824, 75.525], ["M9", 121.324, 59.525], ["M9", 121.324, 63.525], ["M9", 121.324, 67.525], ["M9", 121.324, 71.525], ["M9", 121.324, 75.525], ["M9", 115.074, 59.525], ["M9", 115.074, 63.525], ["M9", 115.074, 67.525], ["M9", 115.074, 71.525], ["M9", 115.074, 75.525], ["M9", 108.824, 59.525], ["M9", 108.824, 63.525], ["M9", 108.824, 67.525], ["M9", 108.824, 71.525], ["M9", 108.824, 75.525], ["M9", 221.324, 59.525], ["M9", 221.324, 63.525], ["M9", 221.324, 67.525], ["M9", 221.324, 71.525], ["M9", 221.324, 75.525], ["M9", 215.074, 59.525], ["M9", 215.074, 63.525], ["M9", 215.074, 67.525], ["M9", 215.074, 71.525], ["M9", 215.074, 75.525], ["M9", 208.824, 59.525], ["M9", 208.824, 63.525], ["M9", 208.824, 67.525], ["M9", 208.824, 71.525], ["M9", 208.824, 75.525], ["M9", 321.324, 59.525], ["M9", 321.324, 63.525], ["M9", 321.324, 67.525], ["M9", 321.324, 71.525], ["M9", 321.324, 75.525], ["M9", 315.074, 59.525], ["M9", 315.074, 63.525], ["M9", 315.074, 67.525], ["M9", 315.074, 71.525], ["M9", 315.074, 75.525], ["M9", 308.824, 59.525], ["M9", 308.824, 63.525], ["M9", 308.824, 67.525], ["M9", 308.824, 71.525], ["M9", 308.824, 75.525]]
