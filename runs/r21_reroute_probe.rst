R21 what a full reroute moves on the released 1.1 base
======================================================

``make reroute-probe`` ran on the final database of R20, the released base of 1.1, at the ECO's 8 threads and with no repair, in the development build, which equals the release build at every stage. It is R19's measurement again, on the layout that was signed off, and it is the first run of the script end to end since its report step was changed to leave infinite slacks out. It ran beside the two sign-off runs of R20 and took 3,810 s, and the route ended with 0 violations.

::

   Full reroute of build/flow/6_final.odb with no repair: 88389 nets rerouted, 0 violations, 3810 s
   before   setup WNS     2.7 ps TNS       0.0 ps   hold WNS     6.0 ps TNS      0.0 ps   slew violations 0
   after    setup WNS     2.8 ps TNS       0.0 ps   hold WNS     6.0 ps TNS      0.0 ps   slew violations 0

   setup endpoints 21705, changed 20457, by more than 2 ps 56, change from -3.7 to 6.0 ps
   hold  endpoints 21705, changed 19416, by more than 2 ps 39, change from -5.3 to 2.3 ps
   slew  endpoints 21906, changed 7106, by more than 2 ps 51, change from -10.6 to 3.0 ps

Setup is taken at SS and hold at FF, on one extraction, as in the ECO (``runs/excerpts/r21_reroute_probe.txt``). The worst setup losses, -3.7 ps, are on lane 5's squarer (``square_high``) with 55 ps or more of slack. The worst hold losses, -5.3 ps, are on configuration registers (``cfg_rate``) that keep about 125 ps. The largest slew rise is +3.0 ps, at the scale registers of the lanes.

.. list-table::
   :header-rows: 1

   * - full reroute with no repair
     - R19 (R18's base)
     - R21 (released base)
   * - setup change at SS
     - -3.2 to +5.5 ps
     - -3.7 to +6.0 ps
   * - hold change at FF
     - -1.6 to +1.7 ps
     - -5.3 to +2.3 ps
   * - slew change
     - -3.5 to +4.0 ps
     - -10.6 to +3.0 ps
   * - setup WNS, before and after
     - +2.9, +6.5 ps
     - +2.7, +2.8 ps
   * - hold WNS at FF, before and after
     - +5.7, +5.4 ps
     - +6.0, +6.0 ps

A metal-only change on this base should reckon with about 4 ps of setup and 5 ps of hold moving on paths that it does not touch, inside the ECO's 10 ps margins, and with the 2.7 ps of setup and 6.0 ps of hold that the base keeps. The worst paths did not get worse in this sample. A loss of 5.3 ps on a path at the base's worst hold slack of 6.0 ps would leave 0.7 ps, so a change near the worst hold paths must check them after its route. It is one sample, since the route changes from run to run once a net changes.
