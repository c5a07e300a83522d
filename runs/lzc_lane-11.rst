lzc_lane-11: WINDOW 32, SRAMs apart, shorts at the SRAM pins
============================================================

The RTL changed to WINDOW = 32 during this work, and the lane ran again from synthesis through the
same stages as lzc_lane-10. The floorplan also put the two SRAMs of each column two rows apart, to
clear the two M4 spacing markers that lzc_lane-10 left where the SRAMs abut.

==========================  =========  =========
Figure                      tree       global
==========================  =========  =========
WNS (ps)                    +20.3      +11.5
hold (ps), both corners     +0.3       +10.1
hold buffers                4,635      1,134
routing overflow            -          0
==========================  =========  =========

Detailed routing left six markers, and finish_route mended none::

    Short       _0903_ _1042_      (33.349, 55.248) on M4
    Short       _0596_ net2248     (152.783, 52.800) on M4
    Short       _1691_ _1738_      (152.809, 73.872) on M4
    Cut Spacing and two end-of-line markers of the same pair on V3 and M4

All lie on M4 at the pin edges of the SRAMs (x = 33.25 and 156.4 um), not at the abutments, so the gap
did not help and the markers come from pin access in front of the SRAMs. Extraction refuses a layout
with shorts, so the finishing stage stopped and this run has no routed timing, GDS or views. The gap
was taken out of the floorplan again.

The next step is at the SRAM pin edges: the 5 um soft blockage in front of each SRAM lets legalisation
put hold buffers there, which crowds the M4 escape of the 513 pins. Keeping that band free of cells,
or raising the hold margin at placement so that fewer buffers land there, are the two candidates.

Not checked: timing on extracted wires, the typical-corner clock slew, GDS and the routed views of
this RTL.
