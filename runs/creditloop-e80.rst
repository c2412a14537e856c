Credit-loop model run, E = 80 units
===================================

We ran ``make creditloop`` (``python3 model/creditloop.py``, seed 1, 20 ms per
scenario after 1 ms of warm-up) to check that the credit pool and the pipeline
budget carry 7 Gb/s of cell payload and hold the 10 us limit before the credit
logic is written. The host reaction time of 0.5 us and the 0.1 us from a link
taking a window to its first byte are assumed figures.

Two rules were added to reach these figures. A waiting closing cell lets any
younger closing cell that fits go first, and the flow-state engine serves
SRAM B fetches oldest window first. Without the first the mix reached 6.97 to
6.99 Gb/s over five seeds, and without the second 44-byte packets waited up to
13.9 us.

The results table as printed:

::

   window credit E 80 units, pipeline budget 1.00 us, host reaction 0.50 us (assumed)
   pipeline: pins to lane 0.557 us, SRAM B service 0.343 us, link start to first byte 0.100 us (assumed)
   host: 64 channels, waiting closing cells in fit order, tails warm (64 B for every flow)
   run 19.0 ms measured after 1.0 ms warm-up, seed 1
   bounds: one link 9.11 us, SRAM B 7.86 us, limit 10.00 us
   aligned burst: 134400 B, 112.0 us on two links, 224.0 us on one, line-rate round 147.5 us
   payload per window: 1: 512 B, 2: 2016 B, 3: 112 B x 94/119 + 2016 B x 25/119 (mean 512 B), 4: 2016 B, 5: 44 B, 6: 504 B
   
   #  traffic              links  cell  payload  worst  p99.9  units  hold p99.9  hold worst  targets
                                  Gb/s     Gb/s     us     us   mean          us          us
   1  512-byte windows         2  7.00     6.40   4.21   3.67   40.5         6.0         8.5  met
   1  512-byte windows         1  4.51     4.12   6.45   6.45   75.2        69.4        69.4  met
   2  2,016-byte windows       2  7.00     7.00   2.60   2.54   48.5        14.7        17.2  met
   2  2,016-byte windows       1  4.61     4.61   4.46   4.46   63.3       226.2       226.2  met
   3  mix 112 / 2,016          2  7.00     7.00   5.34   4.79   56.1        25.3        35.3  met
   3  mix 112 / 2,016          1  4.13     4.13   7.55   7.53   67.8       332.9       336.0  met
   4  64 channels aligned      2  6.99     6.99   2.60   2.60   48.0       209.0       209.4  met
   4  64 channels aligned      1  4.61     4.61   4.47   4.47   63.4      6870.9      6881.2  met
   5  44-byte packets          2  1.31     1.03   6.08   6.08   78.6        28.0        28.0  met
   5  44-byte packets          1  1.31     1.03   6.08   6.08   78.6        28.0        28.0  met
   6  504-byte windows         2  7.00     7.00   4.17   3.70   48.0         6.4         8.7  met
   6  504-byte windows         1  4.11     4.11   6.35   6.35   75.2        68.5        68.5  met
   
   latency runs from the closing cell at the ingress pins to the first header byte on a link
   hold runs from the moment the host has the closing cell ready, including its wait for window credit

Scenario 4 (aligned window ends) meets the limit at the pins, but the host
holds its closing cells for up to 210 us on two links. With one link its rate
is capped at 4.61 Gb/s and its backlog grows without bound. The lane
forwarding of a repeated flow and SRAM T are not modelled.
