# The strip is a multiple of the M7 strap pitch wide, so its west wall keeps the notch wall's relation to the
# M5, M6 and M7 straps, to the site grid and to the M4 and M5 pin tracks.
set strip_width 10.8
