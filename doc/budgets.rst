Partition budgets
=================

Every path between the top and a partition runs from a port register on one
side, through one channel of the top, to a port register on the other side.
The Constraints document (section Partition budgets) shares the 853 ps cycle
out between the two sides: the top's side takes at most 512 ps and at least
15 ps, the partition's side gets 316 ps, and the setup uncertainty 25 ps. Each
partition's functional SDC holds these figures for every port, against the
partition's mean clock arrival. An input takes ``set_input_delay -max 512
-min 15``, and an output ``set_output_delay -max 512 -min -15``, so that the
partition's own path to or from the pin must take at least 15 ps plus the hold
uncertainty.

The tables give the budget of each port group and the worst slack of the
paths through its pins in the flat timing of the whole design. That timing
reads every level's final netlist and extracted parasitics, with the clocks
propagated through every level. A flat slack belongs to the whole path, top's
side and partition's side together, so it shows what the boundary leaves
over. Each side is held to its own share by the sign-off of its level. The
bank's figures are the worst of its four copies.

The figures come from ``make handoff`` of commit 1a33b6b on the layouts of
release 1.0; ``make handoff`` of commit 5a90f66, with the top from the
release 1.1 ECO, gave the same table. Both are in
``build/handoff/reports/budgets.txt``. You can write the table again with
``make build/handoff/reports/budgets.txt``, which runs
``scripts/boundary_timing.tcl`` flat at both corners and
``scripts/boundary_tables.py`` on its reports. The top's and the partition's
sides are the maximum delays (ps) of the constraints, the minimum delay is
the partition's, and slacks are in ps.

Bank partition
--------------

=========  =========  ===  =========  =========  ==========  =========  ==========  =========
Group      Direction  Top  Partition  Min delay  Setup slow  Hold slow  Setup fast  Hold fast
=========  =========  ===  =========  =========  ==========  =========  ==========  =========
cmd_*      input      512  316        15         45.6        125.4      402.3       47.5
cmd_*      output     512  316        -15        180.2       144.2      424.7       81.5
dgram_*    input      512  316        15         210.4       144.4      509.1       55.2
dgram_*    output     512  316        -15        295.9       28.7       530.2       16.9
event_*    input      512  316        15         238.6       168.3      524.4       91.1
event_*    output     512  316        -15        237.7       133.0      486.2       82.8
rst_*      input      512  316        15         380.3       149.8      603.3       71.4
scan_*     input      512  316        15         60.5        52.6       260.2       14.5
scan_*     output     512  316        -15        71.8        162.9      252.2       76.0
stat_*     output     512  316        -15        177.0       29.0       467.4       17.8
verdict_*  output     512  316        -15        248.2       52.8       507.2       34.2
=========  =========  ===  =========  =========  ==========  =========  ==========  =========

The tightest functional boundary of the bank is the command input. Its
worst setup path (45.6 ps) runs from the top's command relay
(``u_command_relay``) to the command registers of ``u_bank3``. The least hold
slack lies on the datagram outputs into the top's merge stage (16.9 ps at
the fast corner), and on the counter outputs (17.8 ps).

Context partition
-----------------

========  =========  ===  =========  =========  ==========  =========  ==========  =========
Group     Direction  Top  Partition  Min delay  Setup slow  Hold slow  Setup fast  Hold fast
========  =========  ===  =========  =========  ==========  =========  ==========  =========
cfg_*     input      512  316        15         361.0       183.2      590.1       90.8
cfg_*     output     512  316        -15        520.5       29.6       659.2       15.6
event_*   input      512  316        15         148.8       184.3      477.0       88.2
lookup_*  input      512  316        15         351.9       197.1      589.0       91.5
lookup_*  output     512  316        -15        585.5       59.0       693.7       31.6
result_*  input      512  316        15         345.4       281.7      582.2       136.4
result_*  output     512  316        -15        264.5       30.0       492.2       15.6
rst_*     input      512  316        15         382.9       243.1      603.1       114.1
scan_*    input      512  316        15         71.5        188.4      250.7       93.9
scan_*    output     512  316        -15        103.9       185.1      246.8       98.8
stat_*    output     512  316        -15        332.9       45.0       527.4       24.1
========  =========  ===  =========  =========  ==========  =========  ==========  =========

The event inputs have the least setup slack of the context partition's
functional groups (148.8 ps). The configuration and result outputs hold by
15.6 ps each at the fast corner, the least hold slack of the
partition's boundary.

The worst paths through the partitions' scan pins start at the top's
``scan_in`` ports or end at its ``scan_out`` ports. Their slack is held to the
top's scan budget of 341 ps outside the unit, not to the partition's share,
and in the flat timing that budget counts from the mean clock arrival over all
levels.
