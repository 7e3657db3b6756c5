Layout runs
===========

Each row is one run of the flow at 13 tables on 8 threads, in the order they were made. Setup is
the worst slack at SS and hold the worst at FF, in ps, on extracted wires once routed and on
estimates before. DRC counts sign-off's markers on the 36 windows its deck reads. Cell area is
sign-off's, without fill and taps. The records named in the last column give cause and fix.

====================================== ============== ======= ===== ====== ========= ========== ========= ======================
Run                                    Stage reached  Setup   TNS   Hold   Overflow  Router DRC DRC       Record
====================================== ============== ======= ===== ====== ========= ========== ========= ======================
facing, own core 114.0 x 172.8 um      global route   +129.1  0     +10.2  13 edges  not run    not run   ``floorplan.rst``
mixed, own core 99.8 x 151.2 um        global route   +28.9   0     +10.1  none      not run    not run   ``floorplan.rst``
mixed, macros off the M4 tracks        detailed route +106.3  0     +10.2  2 edges   stopped    not run   ``routing.rst``
mixed, macro pins reached from M5      detailed route +92.7   0     +10.0  1 edge    3,091      not run   ``routing.rst``
mixed, M5 kept off the pin edges       GDS            +117.0  0     +8.6   none      0          93        ``routing.rst``
mixed, M2 rails, short M5 to M8 stacks GDS            +41.0   0     +11.7  none      0          0         ``routing.rst``
mixed, macro grids, M8 and M9 at 10.8  GDS            +71.7   0     +6.9   none      0          0         ``ir_drop.rst``
same, configuration reset synchronized GDS            +104.1  0     +7.8   none      0          0         ``rtl_freeze.rst``
same, kit update by ECO                ECO            +97.5   0     +7.8   none      0          0         ``eco.rst``
====================================== ============== ======= ===== ====== ========= ========== ========= ======================

The last five rows are sign-off's figures, with cell areas of 3,353 um2, 3,400 um2, 3,351 um2,
3,323 um2 and 3,323 um2, and the others are the flow's at global route. The last row is timed on the
updated kit of the late kit update, whose M1 to M5 wires carry 15% more capacitance. The first two rows ran with the grid of
the sixth row, and the third and fourth with an earlier one. The clock tree runs between them are
in ``clock_tree.rst``, and the placement figures of the two arrangements in ``floorplan.rst``.
