Credit-loop model with 34 SRAM B cycles per context
===================================================

The credit-loop model booked a context as 32 words of SRAM B, the 16-word
tail fetch and the 16-word write-back. Since the SRAM controllers leave one
idle cycle at each change of DQ direction (run record "SRAM bus
turnaround"), a context at a steady rate takes 34 clk_sram cycles, and the
model had not been run with that figure.

The model now derives the figure from its parameters: two jobs per
context, 16 words per job and one turnaround cycle per job, so 34 cycles.
At the requirements' 70 % efficiency that is 364 ns per context instead of
343 ns. The 1 us pipeline budget is kept, so the share left for pins to
lane falls from 0.557 to 0.536 us. In the run with the RTL's figures
(SRAM B at its full word rate, fetch and write-back as separate jobs) each
job pays the turnaround cycle only when it changes the bus direction and
the bus has not already been idle that long, so two fetches or two
write-backs in a row pay none. The fixed 0.48 us of a fetch beyond its
words is unchanged.

We ran ``make creditloop`` and ``make creditloop-rtl`` at commit b00c6b5
(seed 1, 20 ms per scenario after 1 ms of warm-up) and, for the figures
before, the model of commit 01c91a8 with the same commands. The old runs
reproduce the tables of the run record "Credit-loop model run, E = 80
units" and of the specification's section on the model with the RTL's
figures. Lines from the new ``make creditloop``::

   pipeline: pins to lane 0.536 us, SRAM B service 0.364 us, link start to first byte 0.100 us (assumed)
   SRAM B context: 34 cycles, 2 jobs of 16 words, each with 1 turnaround cycle
   bounds: one link 9.11 us, SRAM B 8.29 us, limit 10.00 us
   5  44-byte packets          2  1.23     0.97   6.52   6.52   78.7        29.8        29.8  met

Results
-------

``make creditloop``, E = 80 units, 1 us pipeline, 0.5 us host reaction
(assumed). Each cell gives the figure before and after, for two links and
then one.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s, 32 words
     - Cell payload Gb/s, 34 cycles
     - Worst latency us, 32 words
     - Worst latency us, 34 cycles
     - Hold p99.9 us, 32 words
     - Hold p99.9 us, 34 cycles
   * - 512-byte windows
     - 7.00 / 4.51
     - 7.00 / 4.51
     - 4.21 / 6.45
     - 4.19 / 6.45
     - 6.0 / 69.4
     - 5.2 / 69.4
   * - 2,016-byte windows
     - 7.00 / 4.61
     - 7.00 / 4.61
     - 2.60 / 4.46
     - 2.60 / 4.46
     - 14.7 / 226
     - 14.7 / 226
   * - 112 and 2,016 bytes, mean 512
     - 7.00 / 4.13
     - 7.00 / 4.13
     - 5.34 / 7.55
     - 5.04 / 7.54
     - 25.3 / 333
     - 32.8 / 333
   * - 64 channels, aligned window ends
     - 6.99 / 4.61
     - 6.99 / 4.61
     - 2.60 / 4.47
     - 2.60 / 4.47
     - 209 / 6,871
     - 209 / 6,871
   * - 44-byte packets
     - 1.31 / 1.31
     - 1.23 / 1.23
     - 6.08 / 6.08
     - 6.52 / 6.52
     - 28.0 / 28.0
     - 29.8 / 29.8
   * - 504-byte windows
     - 7.00 / 4.11
     - 7.00 / 4.11
     - 4.17 / 6.35
     - 4.15 / 6.35
     - 6.4 / 68.5
     - 6.3 / 68.5

``make creditloop-rtl``, two links, the host spending a returned credit at
once.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cell payload Gb/s, before / after
     - Worst latency us, before / after
     - p99.9 us, before / after
   * - 512-byte windows
     - 7.00 / 7.00
     - 3.74 / 3.75
     - 3.25 / 3.25
   * - 2,016-byte windows
     - 7.00 / 7.00
     - 2.70 / 2.70
     - 2.70 / 2.64
   * - 112 and 2,016 bytes, mean 512
     - 7.00 / 7.00
     - 5.36 / 5.26
     - 4.71 / 4.79
   * - 64 channels, aligned window ends
     - 6.99 / 6.99
     - 2.70 / 2.70
     - 2.70 / 2.70
   * - 44-byte packets
     - 1.87 / 1.85
     - 6.51 / 6.65
     - 5.48 / 5.52
   * - 504-byte windows
     - 7.00 / 7.00
     - 3.80 / 3.68
     - 3.33 / 3.29

Every target of the requirements is still met in the model: 7 Gb/s on two
links for every rate scenario, and every window within 10 us. The 44-byte
packets, where SRAM B sets the pace, lose 6 % of their rate (1.31 to 1.23
Gb/s, the credits throttle the host as intended) and gain 0.44 us of worst
latency. The SRAM B bound rises from 7.86 to 8.29 us, still below the
one-link bound (9.11 us). E and the pipeline budget are unchanged.

The mixed scenario's worst latency moved from 5.34 to 5.04 us and its hold
p99.9 from 25.3 to 32.8 us. A window that meets an idle lane sees the same
1 us pipeline as before, so these moves come from a different order of
events in one seed, and we do not read them as a trend.

What was not run
----------------

* One seed only, as in the earlier record. Other seeds were not run, so
  the small moves of the worst latency in either direction (0.02 to
  0.3 us) were not checked against the spread between seeds.
* The RTL run keeps the fetch latency of 0.48 us beyond the words, which
  was measured at commit 587f06c, before the turnaround cycles and before
  the register stages that carry the SRAM controllers across the die
  (44 ns of clk_core and 60 ns of clk_sram per fetch). It was not measured
  again, so the RTL run can read low by up to about 0.1 us per fetch.
* The pin-level runs were not repeated for this record, and the model still
  leaves out SRAM T and the lane forwarding of a repeated flow.
