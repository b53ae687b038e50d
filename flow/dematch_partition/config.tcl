# Partition settings

set design dematch_partition
set macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
set hardened {}
set hardened_macros {}
