# What release 1.2 adds to the top, which its 160 MHz grade (release 1.3) keeps: the crossing of the
# stall flag and the bench faults of status bit 5 and of the write from saved_lane0.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_reader.flag_stall"]
to = ["g_flag_sync[3].u_sync.stage1"]
reason = "the stall flag added by release 1.2's ECO, a sticky level like the other flags, into ring_clk through its own two-flop synchronizer"

# BENCH FAULTS
# Each patch plants a fault of status bit 5, or of the write from saved_lane0, in the patched RTL
# copy that the bench reads, and the named directed run must fail on it.
[[fault]]
patch = "tests/cases/bench/stall_not_sticky.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "tests/cases/bench/stall_without_set.patch"
fails = "bench:run/test=stall,seed=9"

[[fault]]
patch = "tests/cases/bench/saved_lane0_late_clock.patch"
fails = "bench:run/test=saved_lane0,seed=11"
