Tenth pass: ECO stage again on the ninth pass's routed database
===============================================================

The tenth pass ran ``make signoff NUM_CORES=14 JOBS=14`` at commit 07d7233 in the
build folder of the ninth pass. The content stamps kept every stage up to detailed
routing, so the run started at the sign-off timing of the routed database and redid
the ECO stage (with the pin choice of commit 65b87a5), the slew step, the finishing
stages and the whole sign-off run (16:16 to 18:11 UTC). The run ended SIGNOFF FAIL
on one hold endpoint, by 1.4 ps.

ECO stage
---------

The three endpoints that missed in the ninth pass got their cells on their D pins::

  cqe eco: sign-off hold u_backend.g_port[2].o_valid$_SDFF_PN0_/D needs SS 58.168 TT 51.807 FF 45.031 ps, 2 cells at u_backend.g_port[2].o_valid$_SDFF_PN0_/D, setup room 227.2 ps
  cqe eco: sign-off hold u_backend.g_port[1].o_valid$_SDFF_PN0_/D needs SS 39.08 TT 37.703 FF 33.806 ps, 2 cells at _85029_/A1, setup room 264.9 ps
  cqe eco: sign-off hold u_backend.g_port[3].o_valid$_SDFF_PN0_/D needs SS 29.511 TT 32.065 FF 30.374000000000002 ps, 2 cells at u_backend.g_port[3].o_valid$_SDFF_PN0_/D, setup room 226.7 ps
  cqe eco: sign-off hold u_nvme.opcode_bad$_DFF_P_/D needs SS 6.365 TT 13.594999999999999 FF 17.556 ps, 1 cells at u_nvme.opcode_bad$_DFF_P_/D, setup room 238.1 ps

It planned 181 delay cells for 154 endpoints under 8 ps, and routed again to no
violation (20,872 after the first iteration).

Sign-off
--------

::

  FAIL  slack        41 of 42 items passed, 200 s
        fail hold/shift/FF: -0.001447 ns (at least 0), fl_req_ready[1] to u_backend.g_port[1].o_valid$_SDFF_PN0_/D; 1 of 27243 endpoints miss, by 0.001447 ns in all
  SIGNOFF FAIL cqe (not signed off): 27 passed; failed: slack; open: mutants

.. list-table::
   :header-rows: 1

   * - check
     - ninth pass
     - tenth pass
   * - setup, func, SS
     - +2.0 ps
     - +0.3 ps (``sq_data[7]`` to ``u_nvme.desc_blocks[0]``)
   * - hold, func, SS / TT / FF
     - +8.5 / -6.2 / -10.3 ps
     - +11.7 / +7.9 / +0.0 ps (FF: ``u_phy/tx_dat[3]``, +0.013 ps)
   * - hold, shift, SS / TT / FF
     - +6.7 / -6.9 / -12.2 ps
     - +10.6 / +6.0 / -1.4 ps
   * - clock pin slew at TT
     - 56.7 ps
     - 56.2 ps
   * - port registers against the mean clock arrival, SS
     - 33.5 ps
     - 33.6 ps
   * - signal slew at SS
     - 309.7 ps
     - 309.8 ps
   * - static IR drop, VSS / VDD
     - 1.96% / 1.86%
     - 1.96% / 1.86%
   * - routing, DRC, LVS, gatesim, bench, coverage
     - pass
     - pass
   * - mutants
     - 25 of 30 (``tool:`` row)
     - 25 of 30 (``tool:`` row)

``make signoff`` stops at the verdict, so the project's own scripts and the views
were not run on this layout.

Causes
------

The miss is at ``u_backend.g_port[1].o_valid``, whose cells went on ``A1`` of the
``OA21x2`` ``_85029_``. The failing path reaches the gate's other input::

  fl_req_ready[1] (in)
  input982/Y (BUFx2_ASAP7_75t_L)
  _84940_/Y (OA211x2_ASAP7_75t_R)
  _85029_/Y (OA21x2_ASAP7_75t_R)
  u_backend.g_port[1].o_valid$_SDFF_PN0_/D

At planning that branch had more than the 8 ps margin, so the pin choice did not
count it. The ECO stage routes every signal net afresh, which moved it by more than
its margin. The pin choice now counts every path with less than the margin plus
15 ps (commit 1f01b64). Asked again on the ninth pass's routed database, it puts this
endpoint's cells on the D pin and keeps the choice for the other four.

The PHY's transmit pin ``tx_dat[3]`` passed by 0.013 ps, as in the eighth pass
(+0.1 ps). One HB1 cell was planned there with 19.6 ps at FF, taken from the Liberty
at a 1.5 fF load and a 20 ps input slew. At the PHY's pins the eighth pass gained
11.4 to 12.9 ps from one HB1 cell, and over its 113 planned endpoints the median
gain fell 8 ps short of the plan. A cell placed at a pin drives one input and a short
wire, about 0.7 fF. The table now holds each cell's delay at 0.72 fF and a 10 ps slew
(HB1 at FF 14.1 ps, commit 18fbdce), and the setup cost keeps the heavier load.
