# outline, frozen with the rtl
#
# Derived at the first floorplan from the synthesized netlist (31007 cells):
#   standard cells                5055.1 um2 (6261 flops counted as SDFH)
#   ten macros                    8426.9 um2
#   core at 48 % utilization     28087.4 um2
# The die is twice as wide as tall and the core lies 2.16 um inside it (eight rows,
# and whole numbers of sites and M4 tracks), so the core is 2h + 4.32 um wide for a
# height h. 435 rows give a core of 239.22 x 117.45 um, at 48.0 %.
set core_margin 2.16
set core_rows 435
