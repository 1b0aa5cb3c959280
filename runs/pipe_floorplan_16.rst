Pipe floorplan at 16 weight groups
==================================

At 16 groups the pipe holds seven macros. The 8-group floorplan put the
reach banks in the west and east columns from the north edge down and the
weight macro in the centre column. Its global route at 8930d67 needed
18,065 tracks over the derated capacity on its first routes and still 134
after rerouting, all under the weight macro's lower corner, where the west
and east halves of the logic meet, while the south band of the pipe stayed
almost empty (runs/flu_pipe_placed.png of that commit). With two weight
macros back to back the wall in the centre would only have been wider.

The new floorplan (doc/plan.rst, Floorplan) puts the four reach banks in
the north half as two facing pairs, banks 1 and 2 back to back in the
centre, and leaves the south half to the hub with a weight macro facing it
from each side and the pointer file in the east column between weight
macro 1 and bank 3. The partitions are 211.95 um tall, derived in the plan
for a top of 2.5:1.

Every run below is the pipe from its synthesized netlist of c6062d1 (22,712
cells) through global route on 6 threads, each under a minute. Overflow is
the global router's excess over its derated capacity (0.25 adjustment),
first on its first routes and then after rerouting, in tracks. Slacks are
the flow's at SS after the repair on the global routes.

=====================================  ===========  ========  ======  =====
Run                                    First        After     WNS     Hold
=====================================  ===========  ========  ======  =====
8 groups, 8930d67 (old floorplan)      18,065       134       -       -
new floorplan, density 0.60            25,881       39        +38.1   +14.9
density 0.45                           20,633       22        +29.3   +22.2
density 0.45, mouth band 10.8 um 30%   20,788       21        +57.5   +29.0
density 0.45, mouth band 21.6 um 30%   21,205       36        +47.8   +24.6
density 0.45, mouth band 10.8 um 0%    22,765       33        +66.1   +20.4
density 0.40, mouth band 10.8 um 30%   19,046       10        +56.4   +26.3
north pins grouped by bus              23,857       40        +53.9   +19.7
pointer file in the west column        -            5         +39.9   +19.7
=====================================  ===========  ========  ======  =====

The first placement packed the hub at the placer's density of 0.60 right
under the centre pair, and every remaining edge over capacity was at the
mouth of the east channel (x 70 to 90 um, y 125 to 135 um). A lower target
density let the hub spread south, and a partial blockage of 30% in the
10.8 um band under the north macros keeps the mouths from filling with
cells. A hard band (0%) or a wider one did worse, because the cells it
pushed out crowded the band's lower edge. The placer's routability mode
changed nothing here. Grouping the north pins by bus (link_up over the
centre pair) moved the overflow to the top of bank 2 and was dropped.
Moving the pointer file to the west column halved the rest but cost 16 ps
of setup, so the built pipe keeps it in the east column.

The pipe is built with density 0.40 and the 10.8 um band at 30%. The band
steers global placement only and is removed after it, since DEF cannot
carry a blockage that is both soft and partial (the sign-off's export
stopped on it). Built so, at 7c40b3b with that change, its global route
still exceeds the derated capacity by 21 tracks on 20 edges, all with free
tracks, and detailed routing ends with 0 violations. The flow's final
timing is +66.8 ps setup and +25.5 ps hold at SS and +9.0 ps hold at FF.
The overflow is not yet zero, so the item stays open in signoff/pending.
