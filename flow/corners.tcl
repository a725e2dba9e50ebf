# CELL LIBERTY
# The standard cells are timed by the platform's copy of the kit's Liberty, which is the view that sign-off
# reads. The kit's own revision has larger pin capacitances and slower arcs, and put the longest core paths
# 0.3 ns behind sign-off.
foreach corner [array names libs] {
  set libs($corner) [lmap lib $libs($corner) {string map [list $kit/sg13g2_stdcell/lib/ $platform/lib/] $lib}]
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty -corner $corner $lib
  }
}

# EXTRACTION
# The rules file is nominal. As at sign-off, the slow corner takes its capacitance times 1.12 and the fast
# corner times 0.88.
array set extraction_scale {slow 1.12 typ 1.0 fast 0.88}
# The technology LEF gives a resistance for Cont alone, and the extractor takes the other cuts as shorts.
# The values, in ohms a cut, are those that sign-off's extraction sets.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
