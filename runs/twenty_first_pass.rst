Twenty-first pass: the SD reset repair and the frozen outline
==============================================================

The twenty-first pass ran ``make signoff NUM_CORES=14 JOBS=14`` from a clean checkout
of commit 915498a into an empty ``build/`` (14:59 UTC on). Against the twentieth pass it
changes four things:

- RTL (commits 967ae35 and 915498a): an SD reset cuts every SD execute that the core
  holds, the fill of the write transfers that it cut lasts until those executes have
  left the queue, a write start waits for that fill, the receive crossing stays in its
  flush while the fill runs, and the SD front end holds a write executed meanwhile busy
  on DAT0.
- Floorplan (commit 6e0f62d): the core outline fixed at RTL freeze, 219.456 x 157.680 um
  (die 223.776 x 162.000 um). The floorplan script reports 18,855 um2 of cells, which
  would have sized the core to 221.184 x 159.840 um, and 54.5% utilization in the frozen
  core.
- Slew step (commit 415228b): clock drivers over the ECO stage's clock slew rule are
  swapped after the reroute as well.
- Bench (commits 93aaeda and 72349d7): the four SD reset cases of the ``resets`` run and
  the stricter SD reset sweep of the ``abort`` run. They do not enter the layout.

A first start of this pass at commit 967ae35 was stopped in global routing, once the
bench showed that a write executed during the reset fill lost its blocks in the receive
crossing; its ``build/`` was emptied.

Flow
----

- Placement repair: 39 slew and 43 fanout violations, 164 buffers in 82 nets. Placement
  worst slack -157.9 ps, TNS -7,244 ps (twentieth pass: -55.6 ps, -341.9 ps).
- Tree stage (1 h 22 min): the setup repair after the tree started at -266.7 ps on 286
  endpoints, clock gate enables first (``_93366_/ENA``), and held at -104.1 ps on one
  clock gate enable for about 45 minutes while it worked on the total. It ended at
  -99.2 ps on 114 endpoints after 589 threshold-voltage swaps. In the twentieth pass the
  same repair ended at +0.97 ps after 193 s. The tree's hold step placed 8,515 delay
  cells and left 60 endpoints under its 10 ps margin.
- Global routing: no overflow, 712,214 um. Its setup repair started at -166.2 ps on 158
  endpoints and ended at +0.19 ps in its own view; the stage report reads -16.59 ps WNS
  and -18.87 ps TNS.
- Detailed routing: 21,006, 2,306, 1,418 and 33 violations over the first four
  iterations, then one to six until the iteration limit, ending at one end-of-line
  keep-out marker on M4 between two read data nets of port queue 0 (1 h 42 min, 17:25
  to 19:07 UTC, at fourteen threads; peak 34.5 GB). The ECO stage routes every signal
  net again, so the marker is not carried into its layout.

Routed database
---------------

The sign-off ``slack`` check of the routed database (``make eco-timing``), before the
ECO stage::

  FAIL  slack        198 s
          fail setup/func/SS: -0.019533 ns (at least 0), u_order.rel_valid$_SDFF_PN0_/QN to u_backend.request[223]$_DFF_P_/D; 12 of 28321 endpoints miss, by 0.1088 ns in all
          fail hold/func/SS: -0.054704 ns (at least 0), fl_req_ready[0] to u_backend.g_port[0].o_valid$_SDFF_PN0_/D; 23 of 28269 endpoints miss, by 0.4526 ns in all
          fail hold/func/FF: -0.037132 ns (at least 0), u_complete.g_stage[1].u_ram.in_wdata_q[52]$_SDFF_PN0_/QN to u_complete.g_stage[1].u_ram.u_macro/wdata_in[52]; 32 of 28269 endpoints miss, by 0.2696 ns in all

.. list-table::
   :header-rows: 1

   * - routed database
     - twentieth pass
     - twenty-first pass
   * - setup, func, SS
     - -18.1 ps, 26 endpoints
     - -19.5 ps, 12 endpoints
   * - hold, func, FF
     - -45.3 ps, 29 endpoints
     - -37.1 ps, 32 endpoints
   * - global route wire length
     - 723,506 um
     - 712,214 um

So the slow tree stage left no more for the ECO stage to do than the twentieth pass
had; its long repair cost time, not slack.

Not finished
------------

The ECO stage started at 19:10 UTC and was stopped at 19:15 UTC. With its reroute
(1 h 24 min in the twentieth pass), its finishing stages, the slew step and the whole
sign-off run still to come, the pass could not end in the time available, so this
record stops at the routed database. Nothing of
this pass was signed off, and the project's own scripts and the hand-off views did not
run on it. The stages up to detailed routing keep their stamps in the build folder, so
``make signoff`` at this commit resumes at the ECO stage when that folder is kept.
