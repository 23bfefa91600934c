r002: first testbench run on the full RTL
=========================================

The top-level testbench was run on the complete RTL at commit 1189c65, by
``signoff run signoff/molasse_evm.toml --only lock,design,bench`` (18 s for
the ten runs).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        16 of 18 items passed, 18 s
    figures: bench_deskew_cycles=6 bench_symbol_cycles=1371

The workload run and the four sweep runs (skews 0 to 6 samples with swept
lane phases, in-band, guard-band and tracking cases) agree bit for bit with
the reference model over one subframe and the first two symbols of its
repetition. The apb, lane_resets and backpressure runs pass.

Three checks fail and stay listed in ``signoff/pending`` until fixed:

* resets: STATUS shows a lane 2 overflow after a core reset of the minimum
  length in mid-traffic, which a 16-entry buffer cannot reach in that time.
* resets: REPETITION reads 0x000F0401 after reset where the testbench expects
  0x00000401. The specification changed the reset value when it added
  ``eq_shift``, and the testbench has not followed yet.
* errors: a dropped ``valid`` gives four packets that differ from a run with
  a valid zero sample at the same place. The second run follows a realignment
  that was made without a loss packet.
