Global-route overflow after the update engine change
====================================================

The update engine's change of commit 0920232 (in-range defaults on its
array reads) brought the netlist to 66,704 cells, and the outline derived
from it is 200.4 by 177.1 um. The flow of commit bb4c26c, at a placement
density of 0.60, routed it with overflow left over::

    16 tracks of overflow on 16 gcell edges, each over the adjusted capacity by one track
    tightest area (87.8, 87.8) to (90.1, 90.1) um

The global router stops once every edge over its adjusted capacity still has
free tracks, so the flow went on. After timing repair, the overflow script
read 7 edges over capacity on the stored routes, one or two tracks each, all
horizontal, around x = 104 um and y = 85 to 100 um. That is the middle of the
datapath band, where the front end's output meets the predistorter. The
detailed router still finished clean, but the requirement is no overflow at
the starting utilization.

The placement density was lowered from 0.60 to 0.55, so the placer spreads the
middle of the band further. The utilization stays the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.55
   * - edges over capacity, first route
     - 16
     - 0
   * - edges over capacity after repair
     - 7
     - 0
   * - tightest area
     - 100%
     - 92%
   * - setup WNS at SS, hold WNS at FF (flow's extraction)
     - +12.8 ps, +3.9 ps
     - +17.1 ps, +3.3 ps
   * - routed wire
     - not kept
     - 409,325 um
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 7.7%
     - 9.0%

A hold margin of 20 ps was tried as well, on the same netlist at density 0.60,
because the hold slack that sign-off reads at FF (+2.1 ps) leaves little for
timing at the next level. The tree stage then inserted 11,361 hold buffers
instead of about 4,400, utilization rose from 51.1% to 52.5%, and 18 gcell
edges were over capacity. The FF hold slack on the flow's extraction rose to
+10.0 ps. The margin was set back to 10 ps, and the thin hold slack on the
AXI inputs is left as an open point.
