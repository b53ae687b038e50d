# Top settings

set design firn_ddm
set macros {fakeram_256x64}
set hardened {dematch_partition}
set hardened_macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
