Early sign-off of every level
=============================

``signoff run --early`` was run on the placed bank and writeback partitions (runs 007 and 013)
and on the placed top (runs 010 and 013). It reads the committed SDC of each mode and judges the
constraints and taps.

::

  signoff run signoff/cmc_bank.toml --early build/cmc_bank/4_place.odb --out build/signoff_early_cmc_bank
  signoff run signoff/cmc_writeback.toml --early build/cmc_writeback/4_place.odb --out build/signoff_early_cmc_writeback
  signoff run signoff/cmc_top.toml --early build/cmc_top/4_place.odb --out build/signoff_early_cmc_top

Found in the constraints, and fixed:

* ``clk: no set_driving_cell for both edges, min and max`` (both partitions). The partitions'
  SDCs drove every input but the clock. They now drive every input with the BUFx4, the clock
  included. The abstract views are still written without drivers.
* ``-280.9 ps`` at the top from ``clear_command_inst[1]`` (pclk) to ``u_config.full_walk_q`` (clk).
  The register that marks a clear of all 256 sets loads from the held clear command, like
  ``clear_base`` and ``clear_size``, so it joins that crossing's one-period bound in both modes.
* ``4 endpoints are unconstrained: u_writeback/evict_entry[11], [2], [5], [8]`` at the top. With
  four fill-buffer entries the top bit of each bank's evict entry is tied low inside the bank, so
  the bank's timing view gives that output no arc. The top's SDCs hold those four bank outputs low
  by case analysis.

What the constraints can't fix, the configurations need:

* The partitions' configurations gave no ``[[timing.port]]`` entry, and the locked limits give
  none either, so every port failed ``input_delay``, ``output_delay``, ``driver`` and ``load`` in
  both modes. The entries that the SDCs follow are the far context's 300 ps on every bank port and
  on the writeback partition's bus, configuration, reset and scan ports, 150 ps on the writeback
  partition's ``req_*`` and ``rsp_*`` (backing store), and 2.5 ns on every port in shift, each
  with the BUFx4 driver and 6 fF. Both configurations now carry those entries.
* The top's configuration names slow and fast views of each partition but no typical one, and
  the check stops with ``a macro's lib has no entry for TT, typical or typical``. The flow now
  writes a typical view too (``cmc_bank.tt.lib``, ``cmc_writeback.tt.lib``). With those named as
  ``typical`` in a copy of the configuration, the top passes all five checks.

=============  =====================  ==========================  ====================
Level          First run              Last run                    Input
=============  =====================  ==========================  ====================
cmc_bank       FAIL (sdc, 8 items)    PARTIAL, 5 checks passed    placed, run 007
cmc_writeback  FAIL (sdc, 8 items)    PARTIAL, 5 checks passed    placed, run 013
cmc_top        FAIL (no typical lib)  FAIL (no typical lib)       placed, run 013
=============  =====================  ==========================  ====================

Not judged by an early run: slack, clock tree, parasitics, and whether exceptions match a path
where the scan chains are not stitched.
