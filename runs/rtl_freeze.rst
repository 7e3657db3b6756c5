RTL freeze
==========

The RTL was frozen at commit ``08929c4`` (13 tables). Two changes followed, each for a reason recorded below, and neither moved the outline.

No RTL round was needed for timing. The first placement at 13 tables met setup at SS with +84.6 ps (ideal clocks, scan flops, clock gates, OCV and uncertainty in), and every later stage kept a positive margin (``runs.rst``). Scan needed no RTL change either, because the scan ports stand in the RTL and the chains are stitched in the layout. The testbench, once it followed the redirect rule of the specification, passed on this RTL unchanged.

The outline that the frozen netlist gives with the rules of the floorplan (``floorplan.rst``):

============ ====================
Die          104.112 x 155.520 um
Core         99.792 x 151.200 um
Macros       5,290.2 um2 (20)
Cells        2,751 um2 after the scan swap, 3,351 um2 placed and routed
============ ====================

The core holds the cells at 28.1% of its area outside the macros, not the 46% of the plan, as ``floorplan.rst`` explains. After the freeze an RTL change needs a reason from a report, a review or a failing test, recorded where it lands.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 48 20

   * - Commit
     - File
     - Change and reason
     - Record
   * - ``54a72fc``
     - ``rtl/bpu_regs.sv``
     - The configuration reset reaches ``clk`` through a synchronizer and resets the core copy of CTRL, so the core starts with the default CTRL whichever reset ends first (three flops more).
     - ``doc/design_review.rst``, row P2
   * - ``b03a254``
     - ``rtl/bpu_history.sv``
     - The history segment selects its pair by a decoded compare, so the mutant check's reading of the RTL simulates as the RTL does.
     - ``mutants.rst``

After both, synthesis gives 17,847 cells (17,858 at the freeze) and the flow the same core and die.

The 86.4 x 129.6 um floorplan, the new dont-use list and the kit-update ECO changed no RTL. With the
weak cells allowed, synthesis of the same RTL gives 15,311 cells. The scan chains now end on flops
with a reset, which the stitching script chooses, so that change too stayed in the layout.
