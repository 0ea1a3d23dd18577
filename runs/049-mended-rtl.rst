Run 049: the mended RTL laid out again from an empty build folder
=================================================================

The RTL was mended for seven port defects and for the two faults that the review of the mends
found (doc/design_review.rst, P1 to P9). This run laid every level out again from an empty
build folder, in a clean clone with the build folder under /var/cache, at 8 threads a stage.
It began at 15:44 UTC as ``make -j 3 -k signoff PARTITION_VIEWS=early`` at commit 38c63f4. Four
faults that the run itself showed were mended as it went, each in a commit of its own, and the
clone was brought forward to each. Only the stages whose inputs changed were built again (the
stamps go by content), through make invocations of their own beside the first.
flow/step_timer logged every step in build/steps.tsv; the excerpt is in
runs/049-steps.tsv.

========  ==========  ================================================================================
Time      Commit      Event
========  ==========  ================================================================================
15:44     38c63f4     ``make -j 3 -k signoff PARTITION_VIEWS=early`` from an empty build folder
16:16     fa818ed     The top's clock tree stage stopped (``invalid command name "NULL"``): the clear
                      command's registers, placed in the channel west of the writeback partition, went
                      to an ingress tap 200 um north and ended on the root net. They now hang on the
                      strip's trunk. The top was built again from synthesis, with 02450c6 (P8, P9)
16:38     1dc6e44     The writeback partition's global route read -68.5 ps of setup from the
                      ``fill_credit`` input through the walker's new order logic. The credit is now
                      registered first; the partition was built again from synthesis (-0.5 ps at its
                      global route), and the top from its floorplan on the new early views
17:56                 The writeback partition's detailed route was stopped by the kernel for memory
                      (exit 137, 18.1 GB) when the bank's routed repair was started beside it and the
                      top's detailed route; it was run again alone beside the top's
17:38     acf14f1     The bank's sign-off failed slack on one endpoint: hold -1.6 ps at SS from
                      ``scan_in[0]`` into ``evict_data[17]/SI``. The routed repair searched hold misses
                      at the fast corner alone; it now searches both
18:55     e10bd6a     The bank's sign-off then failed electrical: the repair had slowed the port's
                      input buffer to a hold cell, 402 ps of slew at the SI pin against 320. Buffer
                      slowing now stops before a step that adds a pin over the slew limit
========  ==========  ================================================================================
