Bench and mutants at every level
================================

``make ci`` ran from a clean checkout of commit 73c79bb with an empty HOME (``.ci/run``), 15
minutes on 15 cores. The bench has eleven runs. Each partition is tested where it stands in the
top (``cmc_tb.dut.u_bank0`` to ``u_bank3`` and ``cmc_tb.dut.u_writeback``).

::

  PASS  bench        15 of 15 items passed, 156 s
  PASS  mutants      2 of 2 items passed, 667 s
  figures: bench_hit_latency_cycles=7 bench_lookups_per_kcycle=4000 bench_cycles=7862 bench_same_macro_lookups_per_kcycle=3200
  ci: every step passed

Before the tests for the survivors were added, the mutant check failed at both partitions. The
bank caught 25 of 30 and the writeback partition 22 of 30, against the bar of 26. The survivors
were behaviour that no run could see: the age of the write buffer's entries, the pseudo-LRU victim,
single-bit correction at particular positions of a codeword, sector writes into particular
nibbles, and the write-error report staying low. The new ``+test=replacement`` run and additions
to ``ecc`` and ``clear`` catch most of them.

=============  ==============  =============  ==============
Level          Mutants before  Mutants after  Control after
=============  ==============  =============  ==============
cmc_bank       25 of 30        passed         passed
cmc_writeback  22 of 30        passed         passed
cmc_top        passed          passed         passed
=============  ==============  =============  ==============

Survivors that remain, each within the bars and each still owed a better test:

* ``cmc_bank_write_buffer.v`` age bit and ``!drained`` of entries 2 and 4. The age test buffers one
  word, which lands in entry 0; reaching entries 2 and 4 needs several words in one macro.
* ``cmc_bank_fill_buffer.v:172``, way 0 always reserved during an install.
* ``cmc_bank_line_state.v`` set-specific update, hit and pin state (sets 41 and 57).
* ``cmc_wb_data_register.v:23``, one control bit of bank 1's intake entry 1.
* ``cmc_wb_walker.v:140``, the range latch when a clear starts while the walker is busy, which the
  APB busy rule prevents; ``done_q`` stuck at 1 at the top.
* ``cmc_wb_tags.v:43``, the tag wrap constant, which moves the wrap point without ever issuing the
  reserved tag.
* ``cmc_top_request_port.v:52``, bit 3 of port 2's outstanding count, and ``clear_inst_q``,
  ``head_room`` of bank 3 at the top.

Not run in CI: coverage and gate-level simulation. Coverage, run apart on commit 7d76a5e, passes at
every level:

=============  ==============  =================
Level          Lines covered   Branches covered
=============  ==============  =================
cmc_bank       99.3%           98.8%
cmc_writeback  99.4%           98.0%
cmc_top        99.5%           98.9%
=============  ==============  =================

The sign-off tool's gatesim on the synthesized netlists failed every run
that starts from all ones. The first difference at the writeback partition is a backing-store line
written with all ones, which points at outputs that are live before the synchronized reset has
acted; it is not yet diagnosed in full.
