# Before global placement
# The synthesis buffers are removed here, as the timing-driven mode would do,
# so that repair_design buffers from placed wire lengths.
remove_buffers
