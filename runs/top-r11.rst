Top run 11: the trunk's rule of spacing alone, to global route
================================================================

Top run 10's flow with the trunk's nets in the band under a rule of 0.048 um spacing and default width (commit 78ca23a),
from run 9's placement. The run was taken to the end of the global route stage at this stop; detailed routing is next.

Tree stage: as run 10 (one root buffer, 630 leaf pads, 109 hold buffers after the tree; the tree stage's code is the
same as run 10's apart from the rule).

Balancing session on global-route parasitics (late arrivals at SS, ``reports/5_1_grt_trunk.txt``): the pairs' tile pins lay
within 7.8 ps with no pads, the 16 SRAM clock buffers moved beside their pins, 6 clusters of slow clock
pins got buffers of their own, and 107 leaves got 112 buffers::

    top sinks 471.8 to 574.5 ps, tile pins 276.4 ps, tile flops 525.6 to 602.5 ps, window 80.0 ps
    0 buffers in front of the trunk's split, tile pins at 276.4 ps, top sinks aimed between 522.5 and 605.6 ps
    107 leaves moved later: 0 split from their drivers, 112 buffers in front
    top registers 522.3 to 574.5 ps, SRAM pins 522.7 to 550.5 ps, tile flops 517.6 to 602.5 ps: 84.9 ps in all

Global route stage: its full route spread the sinks to 101.8 ps, its balancing padded 9 leaves, and after repair
(574 hold buffers) and the incremental route::

    top registers 505.5 to 583.9 ps, SRAM pins 522.7 to 578.9 ps, tile flops 518.4 to 605.2 ps: 99.7 ps in all

Worst slack at global route: setup -1.3 ps (SS), hold -2.1 ps (FF); no overflow. Run 10 had 105.5 ps, -9.3 ps and
-5.9 ps there. These are global-route figures, which place the clock's means and not its extremes (``runs/top-r10.rst``);
no routed or extracted figure exists yet.
