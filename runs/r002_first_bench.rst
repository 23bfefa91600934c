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
  length in mid-traffic.
* resets: REPETITION reads 0x000F0401 after reset where the testbench expects
  0x00000401. The specification changed the reset value when it added
  ``eq_shift``, and the testbench has not followed yet.
* errors: a dropped ``valid`` gives four packets that differ from a run with
  a valid zero sample at the same place. The second run follows a realignment
  that was made without a loss packet.

Diagnosis, after the run
------------------------

* The overflow was real. Lane 2 already held about 6 words, took 8 more
  during the 521 ns core reset and a few more before the core's reads crossed
  back, so it filled. The lane side now drops such words without a report
  from the start of a core reset until its first write afterwards.
* The dropped-valid difference was the testbench's: its record-and-compare
  mode compared whole headers, sequence numbers included. All 48 payload
  words matched. The testbench now masks the sequence number there as it does
  elsewhere.
* The testbench now expects the REPETITION reset value 0x000F0401.
