# Written by scripts/feed_points.tcl; the top's M8 straps cross the block's M7 supply pins here.
[power]
sources.VDD = [
    ["M7", 199.204, 3.956],
    ["M7", 199.204, 25.556],
    ["M7", 199.204, 47.156],
    ["M7", 199.204, 68.756],
    ["M7", 199.204, 90.356],
    ["M7", 188.404, 3.956],
    ["M7", 188.404, 25.556],
    ["M7", 188.404, 47.156],
    ["M7", 188.404, 68.756],
    ["M7", 188.404, 90.356],
    ["M7", 177.604, 3.956],
    ["M7", 177.604, 25.556],
    ["M7", 177.604, 47.156],
    ["M7", 177.604, 68.756],
    ["M7", 177.604, 90.356],
    ["M7", 166.804, 3.956],
    ["M7", 166.804, 25.556],
    ["M7", 166.804, 47.156],
    ["M7", 166.804, 68.756],
    ["M7", 166.804, 90.356],
    ["M7", 156.004, 3.956],
    ["M7", 156.004, 25.556],
    ["M7", 156.004, 47.156],
    ["M7", 156.004, 68.756],
    ["M7", 156.004, 90.356],
    ["M7", 145.204, 3.956],
    ["M7", 145.204, 25.556],
    ["M7", 145.204, 47.156],
    ["M7", 145.204, 68.756],
    ["M7", 145.204, 90.356],
    ["M7", 134.404, 3.956],
    ["M7", 134.404, 25.556],
    ["M7", 134.404, 47.156],
    ["M7", 134.404, 68.756],
    ["M7", 134.404, 90.356],
    ["M7", 123.604, 3.956],
    ["M7", 123.604, 25.556],
    ["M7", 123.604, 47.156],
    ["M7", 123.604, 68.756],
    ["M7", 123.604, 90.356],
    ["M7", 112.804, 3.956],
    ["M7", 112.804, 25.556],
    ["M7", 112.804, 47.156],
    ["M7", 112.804, 68.756],
    ["M7", 112.804, 90.356],
    ["M7", 102.004, 3.956],
    ["M7", 102.004, 25.556],
    ["M7", 102.004, 47.156],
    ["M7", 102.004, 68.756],
    ["M7", 102.004, 90.356],
    ["M7", 91.204, 3.956],
    ["M7", 91.204, 25.556],
    ["M7", 91.204, 47.156],
    ["M7", 91.204, 68.756],
    ["M7", 91.204, 90.356],
    ["M7", 80.404, 3.956],
    ["M7", 80.404, 25.556],
    ["M7", 80.404, 47.156],
    ["M7", 80.404, 68.756],
    ["M7", 80.404, 90.356],
    ["M7", 80.404, 111.956],
    ["M7", 80.404, 133.556],
    ["M7", 80.404, 155.156],
    ["M7", 80.404, 176.756],
    ["M7", 80.404, 198.356],
    ["M7", 69.604, 3.956],
    ["M7", 69.604, 25.556],
    ["M7", 69.604, 47.156],
    ["M7", 69.604, 68.756],
    ["M7", 69.604, 90.356],
    ["M7", 69.604, 111.956],
    ["M7", 69.604, 133.556],
    ["M7", 69.604, 155.156],
    ["M7", 69.604, 176.756],
    ["M7", 69.604, 198.356],
    ["M7", 58.804, 3.956],
    ["M7", 58.804, 25.556],
    ["M7", 58.804, 47.156],
    ["M7", 58.804, 68.756],
    ["M7", 58.804, 90.356],
    ["M7", 58.804, 111.956],
    ["M7", 58.804, 133.556],
    ["M7", 58.804, 155.156],
    ["M7", 58.804, 176.756],
    ["M7", 58.804, 198.356],
    ["M7", 48.004, 3.956],
    ["M7", 48.004, 25.556],
    ["M7", 48.004, 47.156],
    ["M7", 48.004, 68.756],
    ["M7", 48.004, 90.356],
    ["M7", 48.004, 111.956],
    ["M7", 48.004, 133.556],
    ["M7", 48.004, 155.156],
    ["M7", 48.004, 176.756],
    ["M7", 48.004, 198.356],
    ["M7", 37.204, 3.956],
    ["M7", 37.204, 25.556],
    ["M7", 37.204, 47.156],
    ["M7", 37.204, 68.756],
    ["M7", 37.204, 90.356],
    ["M7", 37.204, 111.956],
    ["M7", 37.204, 133.556],
    ["M7", 37.204, 155.156],
    ["M7", 37.204, 176.756],
    ["M7", 37.204, 198.356],
    ["M7", 26.404, 3.956],
    ["M7", 26.404, 25.556],
    ["M7", 26.404, 47.156],
    ["M7", 26.404, 68.756],
    ["M7", 26.404, 90.356],
    ["M7", 26.404, 111.956],
    ["M7", 26.404, 133.556],
    ["M7", 26.404, 155.156],
    ["M7", 26.404, 176.756],
    ["M7", 26.404, 198.356],
    ["M7", 15.604, 3.956],
    ["M7", 15.604, 25.556],
    ["M7", 15.604, 47.156],
    ["M7", 15.604, 68.756],
    ["M7", 15.604, 90.356],
    ["M7", 15.604, 111.956],
    ["M7", 15.604, 133.556],
    ["M7", 15.604, 155.156],
    ["M7", 15.604, 176.756],
    ["M7", 15.604, 198.356],
    ["M7", 4.804, 3.956],
    ["M7", 4.804, 25.556],
    ["M7", 4.804, 47.156],
    ["M7", 4.804, 68.756],
    ["M7", 4.804, 90.356],
    ["M7", 4.804, 111.956],
    ["M7", 4.804, 133.556],
    ["M7", 4.804, 155.156],
    ["M7", 4.804, 176.756],
    ["M7", 4.804, 198.356],
]
sources.VSS = [
    ["M7", 198.180, 6.356],
    ["M7", 198.180, 27.956],
    ["M7", 198.180, 49.556],
    ["M7", 198.180, 71.156],
    ["M7", 198.180, 92.756],
    ["M7", 187.380, 6.356],
    ["M7", 187.380, 27.956],
    ["M7", 187.380, 49.556],
    ["M7", 187.380, 71.156],
    ["M7", 187.380, 92.756],
    ["M7", 176.580, 6.356],
    ["M7", 176.580, 27.956],
    ["M7", 176.580, 49.556],
    ["M7", 176.580, 71.156],
    ["M7", 176.580, 92.756],
    ["M7", 165.780, 6.356],
    ["M7", 165.780, 27.956],
    ["M7", 165.780, 49.556],
    ["M7", 165.780, 71.156],
    ["M7", 165.780, 92.756],
    ["M7", 154.980, 6.356],
    ["M7", 154.980, 27.956],
    ["M7", 154.980, 49.556],
    ["M7", 154.980, 71.156],
    ["M7", 154.980, 92.756],
    ["M7", 144.180, 6.356],
    ["M7", 144.180, 27.956],
    ["M7", 144.180, 49.556],
    ["M7", 144.180, 71.156],
    ["M7", 144.180, 92.756],
    ["M7", 133.380, 6.356],
    ["M7", 133.380, 27.956],
    ["M7", 133.380, 49.556],
    ["M7", 133.380, 71.156],
    ["M7", 133.380, 92.756],
    ["M7", 122.580, 6.356],
    ["M7", 122.580, 27.956],
    ["M7", 122.580, 49.556],
    ["M7", 122.580, 71.156],
    ["M7", 122.580, 92.756],
    ["M7", 111.780, 6.356],
    ["M7", 111.780, 27.956],
    ["M7", 111.780, 49.556],
    ["M7", 111.780, 71.156],
    ["M7", 111.780, 92.756],
    ["M7", 100.980, 6.356],
    ["M7", 100.980, 27.956],
    ["M7", 100.980, 49.556],
    ["M7", 100.980, 71.156],
    ["M7", 100.980, 92.756],
    ["M7", 90.180, 6.356],
    ["M7", 90.180, 27.956],
    ["M7", 90.180, 49.556],
    ["M7", 90.180, 71.156],
    ["M7", 90.180, 92.756],
    ["M7", 79.380, 6.356],
    ["M7", 79.380, 27.956],
    ["M7", 79.380, 49.556],
    ["M7", 79.380, 71.156],
    ["M7", 79.380, 92.756],
    ["M7", 79.380, 114.356],
    ["M7", 79.380, 135.956],
    ["M7", 79.380, 157.556],
    ["M7", 79.380, 179.156],
    ["M7", 68.580, 6.356],
    ["M7", 68.580, 27.956],
    ["M7", 68.580, 49.556],
    ["M7", 68.580, 71.156],
    ["M7", 68.580, 92.756],
    ["M7", 68.580, 114.356],
    ["M7", 68.580, 135.956],
    ["M7", 68.580, 157.556],
    ["M7", 68.580, 179.156],
    ["M7", 57.780, 6.356],
    ["M7", 57.780, 27.956],
    ["M7", 57.780, 49.556],
    ["M7", 57.780, 71.156],
    ["M7", 57.780, 92.756],
    ["M7", 57.780, 114.356],
    ["M7", 57.780, 135.956],
    ["M7", 57.780, 157.556],
    ["M7", 57.780, 179.156],
    ["M7", 46.980, 6.356],
    ["M7", 46.980, 27.956],
    ["M7", 46.980, 49.556],
    ["M7", 46.980, 71.156],
    ["M7", 46.980, 92.756],
    ["M7", 46.980, 114.356],
    ["M7", 46.980, 135.956],
    ["M7", 46.980, 157.556],
    ["M7", 46.980, 179.156],
    ["M7", 36.180, 6.356],
    ["M7", 36.180, 27.956],
    ["M7", 36.180, 49.556],
    ["M7", 36.180, 71.156],
    ["M7", 36.180, 92.756],
    ["M7", 36.180, 114.356],
    ["M7", 36.180, 135.956],
    ["M7", 36.180, 157.556],
    ["M7", 36.180, 179.156],
    ["M7", 25.380, 6.356],
    ["M7", 25.380, 27.956],
    ["M7", 25.380, 49.556],
    ["M7", 25.380, 71.156],
    ["M7", 25.380, 92.756],
    ["M7", 25.380, 114.356],
    ["M7", 25.380, 135.956],
    ["M7", 25.380, 157.556],
    ["M7", 25.380, 179.156],
    ["M7", 14.580, 6.356],
    ["M7", 14.580, 27.956],
    ["M7", 14.580, 49.556],
    ["M7", 14.580, 71.156],
    ["M7", 14.580, 92.756],
    ["M7", 14.580, 114.356],
    ["M7", 14.580, 135.956],
    ["M7", 14.580, 157.556],
    ["M7", 14.580, 179.156],
    ["M7", 3.780, 6.356],
    ["M7", 3.780, 27.956],
    ["M7", 3.780, 49.556],
    ["M7", 3.780, 71.156],
    ["M7", 3.780, 92.756],
    ["M7", 3.780, 114.356],
    ["M7", 3.780, 135.956],
    ["M7", 3.780, 157.556],
    ["M7", 3.780, 179.156],
]
