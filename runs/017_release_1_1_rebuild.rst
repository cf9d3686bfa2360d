Release 1.1 rebuilt from commit b583ac4
=======================================

Release 1.1's own release run (run 015) could not run ``views-sdc`` in its
clean build, and the engine was not signed again on the workload that
changed after it. ``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_RUN_FLAGS=--record``
therefore ran once more, in a fresh clone of commit b583ac4 (the last commit of
release 1.1, before release 1.2's work) with an empty build folder and the
fixed layout thread count of four. It took 125 minutes on 15 cores
that other runs shared::

    FAIL signoff-engine (1483 s)
    FAIL signoff-eco (4702 s)
    PASS scan-shift (8 s)
    PASS four-state (144 s)
    PASS targets (42 s)
    PASS flat-timing (44 s)
    PASS views-sdc (1075 s)
    5 passed, 2 failed

Every step passed except the sign-off command's verdict at both levels, and
each verdict failed on one check that no rebuild of that commit can pass::

    SIGNOFF FAIL corr_engine (not signed off): 26 passed; failed: lock; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mica_bb_eco (not signed off): 28 passed; failed: lock, levels; not applicable: antenna, rebuilt, faults, record

``lock`` compares the project's copies with the specification's locked files.
After release 1.1 the locked files gained release 1.1's top testbench (the
testbench as ``eco/pps_enable.patch`` makes it) and the mode-change
testbench. Commit b583ac4 keeps release 1.0's testbench in ``tb/`` and release
1.1's in its patch, so ``tb/mica_bb_tb.sv`` differs from the locked copy at
that commit and at every earlier one. ``levels`` at the top requires a
passing engine report, which ``lock`` denied. Every other check passed,
``views-sdc`` among them, in the clean build (18 of 18 files of both levels
time as the project's constraints, every difference 0.0000 ps).

The rebuild is exact. The netlists after synthesis, the final netlists and
the final DEFs of both levels of release 1.0 and of the ECO's top, and the
ECO's GDS, have the MD5 sums of run 015's build (engine ``cb61c254``,
``fcfbb00c``, ``37e8f186``; top of 1.0 ``81488d62``, ``46f12a5e``,
``b28ea80a``; ECO ``1ff4e492``, ``c8946cae``, ``efc254bb``, GDS
``3f61fc6f``). The engine's own checks ran on the workload as it stands at
b583ac4 (with the reads that catch mutant 111), which run 015 had not done:
coverage 98.1% of lines and 97.4% of branches, 30 of 30 and 16 of 20 mutants
caught, power 0.937 mW on the workload. The ECO's top gave 98.9% and 98.2%,
27 of 30 and 16 of 20, and the slacks, drop and power of run 015.
``--record`` rewrote ``runs/signoff.csv`` in the clone with the same figures,
except the engine's power in its sixth figure (0.937088 against 0.937086 mW).

Release 1.1 therefore rebuilds from b583ac4 with ``make signoff``, and every
step and check passes there but the lock of a testbench that was locked after
the release; its figures are those of run 015.

Hand-off views
--------------

The views of both levels in this build equal, byte for byte, those that run
015's build wrote at commit a6c3f28 (with the rule fix of 2cc3bc5): the nine
Liberty views and the LEF of the ECO's top, its 9 constraint files and 3 SPEF
files, and the engine's 3 Liberty views and 9 constraint files. The
constraints are written by ``write_sdc`` from the same database and session
in the same order, so the line order repeats from build to build, and the
top's Liberty, whose port budgets the router's session resolves, repeats too.
