Integration notes
=================

Power feed
----------

The block's supply pins are its vertical M7 straps, a VDD and VSS pair every
10.8 um across the whole core. The block draws nothing on M8 or M9, so the
chip's grid feeds it from above.

The chip's horizontal M8 straps must cross the block with VDD and VSS
alternating every 12 um, so that each net has a strap every 24 um, the first
VDD strap 6 um above the block's south edge. Each crossing of an M8 strap with
an M7 strap of its own net is a feed point. The static IR drop of the block
(2% of the supply on each rail, with 4 mW for each fakeram_256x64 and 2.5 mW
for each fakeregfile_128x64) is judged with exactly these feed points as
sources, so a coarser M8 grid needs the drop to be judged again. The drop in
the chip's own M8 and M9 grid comes on top of the block's.
