CI in lanes, with coverage
==========================

CI ran its steps one after another in 22 to 23 minutes, and lacked the
coverage check that the RTL freeze brings in. The step logs of the last
sequential runs showed where the time went:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off function checks, both levels at ``-j 8``
     - 873 to 929 s (engine about 296 s, top about 577 s)
   * - ``top-early``
     - 196 to 205 s
   * - ``engine-early``
     - 115 to 134 s
   * - ``top-place``, with the engine's layout and views
     - 96 s
   * - every other step
     - under 20 s

Coverage alone took 85 s at ``-j 8`` on the top. Within one sign-off run the
checks start together, so it adds processor time but little wall time. The
top's mutants are the longest single piece of work.

Fix
---

``make ci`` now runs three lanes side by side (``checks/ci_lanes.sh``): the
top's lock, design, bench, coverage and mutant checks at 8 cores, the
engine's at 4, and the layout lane (model tests, case check, the engine's
placement, floorplan check, equivalence proof and early sign-off, then the
top's placement, floorplan check and early sign-off) at 3 threads for the
checks and the fixed layout thread count. Each step prints PASS or FAIL with
its time, and the script fails when a step failed or left no verdict; a lane
with a step that exits 1 and one with an unknown target both ended in
``2 passed, 2 failed`` and exit 1. ``.ci/run`` makes a Python environment in
``build/`` with the model's one import, NumPy. The testbench now ends a case at
the first ring access that gets no response, because mutants that stop the
ring held each case to the simulator's time limit (20 to 55 s each).

Results
-------

The runs were made on 15 cores that other jobs shared, with a load of 5 to 27,
so none is an idle figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Slowest lane
   * - ``make ci``, empty build folder
     - 15 min 37 s
     - top function checks, 935 s
   * - ``.ci/run`` in a clean clone of 03dfad9, empty HOME
     - 11 min 30 s
     - top function checks, 683 s

In the clean clone the engine's early sign-off took 261 s, the top's placement
146 s and early sign-off 208 s, and the function checks 614 s (engine) and
683 s (top). Coverage was 95.7% of lines and 95.5% of branches at the engine
and 98.3% and 97.6% at the top; mutants 29 of 30 and 15 of 20 at the engine,
28 of 30 and 15 of 20 at the top. The sign-off bench took 23 to 26 s of its
40 s.

Not checked
-----------

The runs above predate the timescale change and the case ``reset_traffic``.
Later, ``.ci/run`` in a clean clone of 7a294cb, with no other job on the
machine, passed all 11 steps in 561 s: the top's function checks 503 s, the
engine's 509 s, and the layout lane 555 s (engine early sign-off 181 s, top
placement 122 s, top early sign-off 217 s).
