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
