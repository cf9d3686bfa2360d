Release 1.4 mends: development builds of both levels
=====================================================

The mends of release 1.4's defects were laid out afresh at both levels in one
development build folder, with the fixed layout thread count of four, one
layout after another from commit 07f6f89 to 65c65f1. Each layout took about
twelve minutes from synthesis to GDS. Every figure below is from the routed
top's finish report (SS, wide mode, extracted wires) unless the row says
otherwise.

The RTL changes are those of commits 6348b48 (ring handshake), db47daf and
cfe2ed4 (glitch-free mux), 07f6f89 and a865298 (capture and mode controller)
and 5d7cf45 (timescale). Their tests are unit testbenches, each run on the
RTL of release 1.4 (the worktree of commit ddfc536, ``RTL_ROOT``) and on the
mended RTL:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Release 1.4
     - Mended
   * - ``ring_handshake_tb``
     - 1,049 of 2,966 trials failed, first ``write 1, reset of 16 cycles at
       0: done 17.3 ns after the reset``
     - 2,966 passed, seeds 1 to 3
   * - ``glitch_free_mux_tb``, core reset swept through a switch to ``pll_lo``
     - 23 of 128 trials failed, overlap up to 1,549.2 ps, phase down to
       159.4 ps
     - 0 failed, no overlap, shortest phase 407.3 ps
   * - ``mode_controller_tb``, changes with capture stopped and converter
       resets during a change
     - 26 errors, among them ``no restart of the chunk grid`` in five of six
       changes to wide mode and tags 1,231 periods off
     - pass, seeds 1 to 5
   * - ``mode_controller_advance_tb``
     - fails on the held capture after a change with capture stopped
     - pass

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Worst setup (ps)
     - Cause of the worst miss
   * - db47daf, 07f6f89
     - the mended RTL
     - -12.8 (``pll_hi``), -12.7 (``core_clk``)
     - the forced ``pll_hi`` request from the rising-edge reset synchronizer,
       300 ps late on the ``pll_hi`` tree, into the falling-edge enable
       synchronizer at 101 ps: a half-cycle path. Since the route stage's
       repair goes by the worst end, it also left the timescale's count
   * - cfe2ed4
     - reset synchronizer of the mux on the falling edge of ``pll_hi``
     - -332.3
     - hold miss of 113 ps into ``u_capture.u_status_sync`` from the
       ``adc_rst_n`` pin through the converter reset synchronizer's test
       bypass in shift mode, which the hold repair could not mend; the
       repair then took back its whole setup repair (``The repair is taken
       back ... it cost hold slack``). The engine missed its outline (die
       3,672.6 um2 against 3,653)
   * - a865298
     - converter status from ``count_started``; engine outline frozen
     - -19.3
     - ``u_timescale.addend_middle[0]`` behind the adjust gate (588.4 ps) to
       ``segment_middle[31]`` on the free tree (478.6 ps)
   * - (working tree)
     - addends and ``first_correction`` on the free tree
     - -15.2
     - ``step_low[0]`` behind the gate into ``addend_middle[18]``
   * - 5d7cf45
     - the whole step and addend pipeline on the free tree
     - -4.6
     - ``scan_in[32]`` to ``u_engine7/scan_in[0]`` in wide mode, which the
       global routes estimated 11 ps better than extraction
   * - (working tree)
     - route stage's setup margin 20 ps instead of 10
     - -4.8
     - ``u_code_ram1.read_data[47]`` (gated, 615.8 ps) to
       ``u_code.window[60]`` (506.0 ps)
   * - fd799cd
     - super-low-Vt swap on the paths still missing at the finish
     - +8.9 (hold +6.6)
     - 27 cells swapped in one pass, none in the second. A fresh clone
       rebuilt the same final DEF byte for byte, and its ``make
       flat-timing`` failed: hold -5.36 ps in shift at FF from the ring
       node's ``held_data`` into ``payload`` in six engines (engine 6 worst)
   * - 65c65f1
     - engine shift constraints with 100 ps of hold uncertainty between the
       core and ring copies of the scan clock instead of 80
     - +3.1 (hold +4.4)
     - no cell swapped; flat timing setup +3.28 ps (wide, SS), hold +14.46
       ps (FF)

In each of these misses the launch clock of a gated register, taken late,
came about 110 ps after the capture clock of a free register, taken early,
against 36 to 43 ps of common path pessimism removed; the block's skew is
47.1 ps at SS, and its earliest early to latest late arrival 133.6 ps (``make
targets`` of the release build). Every remaining miss of these layouts was a
single-cycle path from a gated register into a free one. The step and addend pipeline of the timescale now runs on the
free tree with the gate's enable, which costs the clock pins of those
registers at every core edge. The swap in ``flow/top_timing_eco.tcl`` runs
in the finish stage on the routed database: it extracts the wires, swaps
each regular- or low-Vt cell on a failing data path for the super-low-Vt cell
of the same footprint, leaves registers, clock gates, clock nets and fixed
cells alone, and repeats until no setup path misses, so no cell moves and no
wire changes.

Engine
------

The engine of commit 6348b48 (ring handshake mended, setup uncertainty 24.5
and 73.4 ps) passed every check of the sign-off command at 4 jobs except its
outline goal (die 3,672.6 um2, at most 3,653) and the record of release 1.4's
wire length. Its floorplan then grew by one row, since it sized the core from
58% of the cell area, which the handshake's 12.7 um2 of cells raised. The
floorplan now takes the outline frozen at RTL freeze, in which the cells
fill 58.3% of the rows; setup +33.0 ps and hold +12.1 ps at the finish of
commit a865298, and +28.7 ps and +11.8 ps with the larger shift hold
allowance of commit 65c65f1.

Not run here
------------

The sign-off command ran on the engine alone (above) and on the top only with
``--only design,bench`` and ``--only coverage,mutants`` at an intermediate
RTL (26 of 30 and 15 of 20 mutants caught, 98.74% of lines and 97.74% of
branches covered). The top's whole sign-off, the project's checks and power
are in the release run that follows. ``make four-state`` passed on the
netlist of commit db47daf's layout, whose mux disarms its hold during a core
reset as the final one does. The release build of fd799cd ran the project's
checks beside its sign-off before they were stopped for the flat-timing miss
above: ``scan-shift``, ``four-state``, ``targets``, ``views-read``,
``mode-change``, ``views-sdc`` and ``mode-change-netlist`` passed there.
