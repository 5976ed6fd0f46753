# The partitions enter as black boxes, instantiated without overrides, and
# the flow's netlist reader takes no parameters on an instance.
set partitions [tee -q -s result.string dump t:nio_slice t:nio_io]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $partitions] {
  setparam -unset $name t:nio_slice t:nio_io
}

# one tie cell for each revision bit, which flattening would fold into the
# read multiplexer
setattr -mod -set keep_hierarchy 1 nio_tie_bit*
