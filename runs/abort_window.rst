Abort before allocation
=======================

A seed sweep of the ``abort`` run (``+seed=1`` to ``300``) failed for 14 seeds on the
RTL at freeze (commit 5606eb2), always with "the abort sweep never dropped A's request
from its queue". The other eleven runs passed every seed.

Cause
-----

``cqe_order`` matched the registered abort pulse only against valid table entries and
against the task in its allocation cycle. A pulse that fell in the task's descriptor
cycle or in check cycle 1 named no entry and was lost, and the task finished with its
own status. The register crossing moves the abort's arrival in steps of about 3.6 core
cycles, so only some seeds stepped onto the lost cycles. An abort of all tasks that
arrived between beat 0 and decode was lost as well.

The specification's rule (Ordering rules) was made exact on this occasion. An abort of
all tasks or of all SD tasks travels with a task from its beat 0 or SD execute, and an
abort of a tag from decode, when the task has its tag number.

Fix
---

- ``cqe_nvme`` collects an abort of all tasks while a task is open between beat 0 (or
  the SD execute) and decode (``admit_aborted``).
- ``cqe_order`` holds the match of the descriptor cycle and check cycle 1 until
  allocation (``new_abort_held``). The allocation cycle's match is taken one cycle early
  from the unregistered pulse, so the direct dispatch path sees only flops.
- ``cqe_sdlink`` loads an SD write transfer already cut when its task was aborted
  before allocation, so the aborted write still gets its filler.

Two flops were added. The ``abort`` run now sweeps the abort's arrival one core cycle
at a time over 24 cases for a tag abort and for an abort of all tasks, and over 23
cases of an SD reset, each aligned to a fixed register-clock phase.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - strengthened ``abort`` run
     - other eleven runs
   * - at freeze (5606eb2)
     - fails, 14 wrong cases (tag abort in cycles 1 and 2, abort-all in cycles -3 to 2)
     - pass
   * - descriptor and check cycle 1 held only
     - fails, 8 wrong cases (abort-all before decode)
     - pass
   * - with the fix
     - passes, seeds 1 to 100
     - pass, seeds 1 to 100

The abort run takes about 1.3 s of the bench's 40 s. Sign-off ``design`` and ``bench``
pass on the fixed RTL.

Not covered: a tag abort between an SD execute and its decode leaves the task running,
as the rule now states. Gatesim, coverage and mutants on the fixed RTL run with the
next layout.
