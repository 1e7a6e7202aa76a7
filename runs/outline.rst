Outline at RTL freeze
=====================

The floorplan stage derived the outline from the synthesized netlist of the frozen RTL (commit
``1c19d1f``, five lanes). It takes the cells' footprints from their LEF and the 27 macros, at 60%
and 1.6 to 1 with the long side east to west. Width and height are then rounded to the grid step of
2.16 um that rows, sites and M4 tracks share, and the die adds 2.16 um on each side for the grid.
Lines from the floorplan log of runs R13 to R17, which share this outline::

   cell area 11021.6 um2, macro area 10814.5 um2
   die 246.942 x 154.440 um, core 242.622 x 150.120 um, utilization 60.0%

============================  ===========  ===========  ===============
figure                        width (um)   height (um)  area (um2)
============================  ===========  ===========  ===============
core                          242.622      150.120      36,422.4
die                           246.942      154.440      38,137.7
cells (synthesized, by LEF)                             11,021.6
macros (27)                                             10,814.5
============================  ===========  ===========  ===============

Utilization at the floorplan is (11,021.6 + 10,814.5) / 36,422.4 = 60.0%, and the core's aspect is
1.616. After the clock tree, timing repair, hold buffers and taps, R17's routed block holds 111,526
cells without fill.
