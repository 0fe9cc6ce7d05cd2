P1: first placement of the full design
======================================

The first run took the full RTL (three lanes, six SRAMs) through synthesis,
floorplan, pins, scan swap, the power grid, global placement, scan stitching
and placement with timing repair, at commit 8c97abe. Clocks are ideal; there
is no tree yet.

Figures
-------

=====================================  ================================
Item                                   Result
=====================================  ================================
cells (logic, registers, buffers)      47,974 / 8,399 / 3,852
standard-cell area                     1,029,013 um2
die                                    2,123.52 x 1,330.56 um
utilization at the floorplan           52.9%
scan chains                            8 x 1,040 in ``clk``, 1 x 79 in ``reg_clk``
setup WNS / TNS, slow corner           +0.39 ns / 0
hold WNS (ideal clocks)                -0.50 ns at SRAM ``A_DIN`` pins
=====================================  ================================

Cause and fix
-------------

An earlier attempt at this run left -2.48 ns after repair. The worst
paths started at the SRAM outputs. The kit's SRAM Liberty gives ``A_DOUT`` a
maximum capacitance of 6.4e-14 in a library whose unit is the pF, which no wire
meets, so every repair pass ended with capacitance violations on the read data
and the repair was taken back whole. The flow now reads a run-time copy of the
view with 0.064 pF, the largest load of the pin's own tables, and guides the
read registers into a 75 um segment next to their pins. With both, repair
reached +0.39 ns.

The synthesis estimate had been 1.0 ns short at the second stage of the lane
multiplier. Placement-based repair closed it, so the RTL was left unchanged.

The cell area is about 1.7 times the plan's estimate of 600,000 um2, so the
die is 2,123.52 x 1,330.56 um rather than the plan's 1,760 x 1,100 um.

Not checked in this run
-----------------------

Clock tree, hold, routing, IR drop, DRC and LVS. The core grid has no Metal5
straps yet, because they blocked the stacked vias of the Metal1 rails; only the
SRAM grids use Metal5.
