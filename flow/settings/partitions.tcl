# Partition outlines

# Outline rule
# The core holds standard cells and macros at 56% utilization, with every flop counted at the size of its scan
# twin (SDFHx1 is 0.3645 um2), and is kept near square. A core edge is a whole number of sites (0.054 um) and
# rows (0.27 um), and the die adds a margin of 0.54 um on each side. Taps, clock tree and repair buffers come
# on top of the 56%.

# Lane
# Frozen design (synthesis of a7632f3): 27,449 cells, 10,138 of them flops, 5,626.5 um2 of cells at scan size.
# Macros: two fakeram_256x64 (16.72 x 42 um) and one fakeram_256x128 (16.72 x 84 um), 2,809.0 um2.
# The core of 2,263 sites by 453 rows = 122.202 x 122.310 um, derived from the first synthesis, holds the
# frozen design at (5,626.5 + 2,809.0) / 14,946.5 = 56.4%, so it stands. Die 123.282 x 123.390 um.
set lane_die {123.282 123.390}

# Map-cache
# Frozen design (synthesis of a7632f3, REQUEST_QUEUE_DEPTH 2): 9,786 cells, 3,040 of them flops, 1,824.7 um2
# of cells at scan size. Macros: eight fakeram_256x128, 11,235.8 um2.
# (1,824.7 + 11,235.8) / 0.56 = 23,322.3 um2.
# The width is set by the row of eight macros, 133.76 um, and four channels of about 10 um between the facing
# macros of each way. A channel of 10 um gives about 200 tracks each on M3 and M5 for the pair's 534 pins.
# Core 3,221 sites = 173.934 um wide, 23,322.3 / 173.934 = 134.09 um, so 497 rows = 134.190 um high (55.96%),
# die 175.014 x 135.270 um.
set map_cache_die {175.014 135.270}

# Top arrangement
# Lanes 0 and 1 abut the north edge, lanes 2 and 3 (mirrored about the x axis) the south edge, and the
# map-cache sits in the middle band, one channel from each lane. Its west edge is placed so that the lookup
# pins of both north lanes lie over it.
# The macro placer moves a partition until its pins lie on the top's tracks, so every position here is on
# that grid and nothing moves. Pins on M3 (pitch 0.036 um) and M5 (0.048 um) put a partition's x on a grid of
# 0.144 um. The map-cache's pins on M6 (0.064 um) put its y on a grid of 0.064 um. The lanes have no signal
# pin on a horizontal layer, so their y is free.
# The channel between the west and east lanes must make 123.282 + channel a multiple of 0.144 and the die
# width 2 x 123.282 + channel a whole number of sites. The widest such channel under 10 um is 9.774 um (181
# sites). Lanes 1 and 3 then stand at x = 133.056 um (924 x 0.144) and the die is 256.338 um wide (4,747
# sites).
# The channels south and north of the map-cache must make 123.390 + south channel a multiple of 0.064, and
# together a whole number of rows. Equal channels would be 6.21 um wide, the only such width under 10 um, so
# the two differ. The south channel of 9.986 um puts the map-cache at y = 133.376 um (2,084 x 0.064). The
# north channel of 9.994 um brings the pair to 19.98 um (74 rows), and the die is 402.030 um high (1,489 rows).
# The map-cache's west edge at x = 40.032 um (278 x 0.144) puts its east edge at 215.046 um, 0.99 um beyond
# the end of lane 1's lookup pins at 214.056 um.
set channel 9.774
set south_channel 9.986
set north_channel 9.994
set map_cache_x 40.032

# Lane pin groups
# Every lane signal pin is on the south edge, in x ranges of the lane (um). The clock and scan pins are
# centred on clk at the middle of the edge. The lookup range of lane 1 (shifted by a lane width and a
# channel) must end inside the map-cache.
set lane_pin_ranges {
  ingress {1.0 30.0}
  ring {31.0 59.0}
  lookup {64.0 81.0}
  egress {82.0 122.3}
}

# Grid straps
# The pin placement keeps signal pins on M6 off the straps' tracks.
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.3}
set m6_strap {0.288 0.096 0.513}
