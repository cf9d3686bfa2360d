Verification plan
=================

The block is verified by a self-checking top-level testbench written from the
specification, against a reference model that computes every channel's
results from the same samples and host writes. The model generates the test
cases. Each case is a sample file and a host script, and the testbench plays
both and compares every read with the value the model expects.

Test cases
----------

A case is a folder ``tests/cases/NAME/`` with two files. Both are made by the
case generator of the model and committed with it.

``samples.hex`` holds one converter sample per line, four hex digits in the
port's format ``{Q1, I1, Q0, I0}``. After ``adc_rst_n`` is released, the
testbench drives line ``k`` on ``adc_data`` for the ``k``-th rising edge of
``adc_clk``, counting from 0 and continuing through the file across later
converter resets. Edges while ``adc_rst_n`` is asserted take no line. After the
last line the testbench drives sixteen more zero samples, which lets the last
word of the last chunk pass the capture pipeline and the FIFO, and then stops
``adc_clk``. A partly filled chunk is never processed, so the final state is
stable.

``script.txt`` holds one host command per line. Numbers are hexadecimal
without a prefix, except counts, hops, channels and cycles, which are decimal.
Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``hop H``
     - send the following requests to ring node ``H`` (0 is the top, 1 to 8
       the engines)
   * - ``write A D``
     - ring write of ``D`` to register ``A``, which must answer status 0
   * - ``read A D M``
     - ring read of register ``A``, which must answer status 0 with
       ``data & M == D & M``
   * - ``status A S``
     - ring read of register ``A``, which must answer status ``S``
   * - ``poll A D M N``
     - repeat a ring read of ``A`` until it answers status 0 with
       ``data & M == D & M``, at most ``N`` times
   * - ``channel C``
     - attribute the following ``read`` lines to channel ``C`` (``-1`` ends
       the attribution)
   * - ``release_adc``
     - release ``adc_rst_n`` at a ring clock edge
   * - ``adc_rate wide`` or ``adc_rate narrow``
     - set the ``adc_clk`` period to 8.146 ns or 24.438 ns, each 20 ppm slow,
       from the next edge on
   * - ``wait_epochs N``
     - poll ``EPOCH_COUNT`` until it is at least ``N``
   * - ``wait_ring N``
     - wait ``N`` ring clock cycles
   * - ``wait_samples N``
     - wait until ``N`` samples have been driven since the start of the file
   * - ``reset core N``, ``reset adc N``, ``reset ring N``
     - assert that reset for ``N`` ring clock cycles and release it, and start
       the next command in the first ring cycle after the release
   * - ``end``
     - finish the case

At the end the testbench prints ``FIGURE channels_per_chunk N``, where ``N``
counts the channels whose attributed reads all matched (every chunk serves
every channel, so this is the number of channels processed correctly in each
chunk), then ``BENCH PASS`` if every command passed.

Clocks of the testbench
-----------------------

``pll_hi`` runs at 814.6 ps and ``pll_lo`` at 2,443.8 ps with a phase between
them that the case chooses through its seed. ``ring_clk`` runs at 20 ns.
``adc_clk`` runs as ``adc_rate`` sets it, starting in wide mode. The
converter's clock is slow by 20 ppm so that it drifts against ``core_clk``.
