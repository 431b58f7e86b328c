# ----------------------------------------------------------------------------
# outline_strip.toml
# Outline goal of the strip revisions
# ----------------------------------------------------------------------------
# The strip's die, 2,233.44 x 1,315.44 um = 2,937,936 um2, at a starting
# utilization of 55 % (specification, section 8.1).
[[goal]]
figure = "die_area_um2"
max = 2938000

