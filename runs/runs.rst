Runs
====

================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
Run               Level    Stage      WNS (ns)  TNS (ns)  Hold (ns)   Overflow     DRC    Area (um2)  Commit, notes
================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
xe_tile-place-01  xe_tile  placement  +1.405    0.000     +0.286      0.100        n/a    283,571     4da016b with working-tree RTL; slow
                                                          (ideal)     (placement)                     corner, scan flops, 32 clock gates
xe_top-synth-01   xe_top   synthesis  -0.010    -0.103    n/a         n/a          n/a    240,286     4da016b with working-tree RTL; tiles
                                                                                                      as black boxes, before repair
xe_top-place-01   xe_top   placement  +0.910    0.000     n/a         0.099        n/a    295,011     4da016b with working-tree RTL; stand-in
                                                                      (placement)                     tiles, no timing repair, 127% at the
                                                                                                      offset channel
xe_top-place-02   xe_top   placement  +1.460    0.000     n/a         0.100        n/a    297,748     as 01 with a straight 60.48 um channel
                                                                      (placement)                     and the post-place timing repair
xe_top-place-03   xe_top   placement  +1.020    0.000     n/a         0.099        n/a    274,207     4da016b with working-tree RTL, synth-top
                                                                      (placement)                     netlist; stand-in tiles at the tile
                                                                                                      floorplan size, die 1,711.50 um tall
================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
