Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV and hold at the FF corner. All figures so far are from placement with
ideal clocks and placement parasitics, so they are estimates. No run has
reached the clock tree, so overflow and DRC counts do not exist yet.

====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========
Run   Level       Change                      Stage reached        WNS (ps)   TNS    Hold (ps)  Overflow  DRC    Area (um2)    Record
====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========
r01   channel     BANKS 16, 24, 32            synthesis            --         --     --         --        --     2,036-4,151   r01
r02   channel     32 banks, GPL untimed       detailed placement   +48.0      0      -2.2       --        --     8,062 die     r02
r03   top         views without fwd clocks    detailed placement   +314.4     0      -8.3       --        --     78,790 die    r03
r04   channel     24 banks, reset copies      detailed placement   +98.8      0      -2.3       --        --     6,172 die     r04
r04   top         24-bank partition views     detailed placement   +316.2     0      -11.6      --        --     63,121 die    r04
====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========
