# DONT-USE LISTS
# The platform's list is replaced on the command line. Synthesis must not pick DFFHQx4,
# which has no scan twin, nor scan flops and clock gates of its own. After synthesis the
# resizer may size the scan flops and gates like any other cell.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) SDF* ICG* DFFHQx4*
PLACE_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4* DFFHQN* DFFLQ*
