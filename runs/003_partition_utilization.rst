Partition utilization at the floorplan
======================================

The floorplan check (``scripts/check_floorplan.py``) failed on the partition::

    fail  utilization at the floorplan 65.8% (target 62 +- 2)

The core was sized from the synthesized netlist, and the scan flops, which are
larger than the plain flops, were swapped in afterwards. The swap now comes
before the core is sized.

=============================  =========  =========
rcf_fit                        before     after
=============================  =========  =========
utilization at the floorplan   65.8%      62.6%
die                            169.5 x    173.8 x
                               141.6 um   145.2 um
setup WNS at placement         +2.1 ps    +13.4 ps
=============================  =========  =========

The floorplan check then passed all 70 items.
