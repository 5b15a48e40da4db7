# Flat timing variants of later releases

# The release 1.3 top is added here rather than in flat_load.tcl, which the release
# 1.2 trim stage reads as an input, so that its stages stay as they were built.
dict set variants top13 {
  name imlay_frr-lane-b
  title "release 1.3"
  about {
    "This report covers the top of release 1.3 (``imlay_frr-lane-b``), the routed top of release 1.2 with"
    "a hold repair step, whose four partitions are lane revision B, the repair table clock gating made as"
    "an ECO on the routed release 1.0.1 lane."
  }
}

dict set variants reset {
  name imlay_frr-reset
  title "release 1.2.1"
  about {
    "This report covers the top of release 1.2.1 (``imlay_frr-reset``), the routed top of release 1.2 with"
    "the mends of the APB reset's busy flag, the command engine's acknowledge and the counters' event"
    "register made as an ECO, and release 1.0.1's lane in its four partitions."
  }
}
