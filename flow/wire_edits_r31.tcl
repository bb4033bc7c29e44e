# wire edits of run r31's route
# Run r32 is this route through the ECO stage with these edits (make final
# WIRE_EDITS=flow/wire_edits_r31.tcl on run r31's detailed route). No later route holds them.
set wire_edits {
  {clknet_leaf_66_clk
    {{M2 ( 309033 92151 ) ( 309105 * )} {M3 ( 309033 91692 ) ( * 92151 )} {M1 ( 309105 92151 ) VIA12}
     {M2 ( 309033 92151 ) VIA23}}
    {{M3 ( 309033 91692 ) ( * 92187 )} {M2 ( 309033 92187 ) VIA23} {M2 ( 309033 92187 ) ( 309083 * )}}
    "the CLK pin of the ICGx8DC at 308.826 92.070 (FS) is reached on its own M2 at y 92.187 from the
     net's M3 at x 309.033, in place of an M2 jog on y 92.151 and a cut onto the pin's M1 at x 309.105"}
  {u_export/net31312
    {{M2 ( 288873 28161 ) ( 288981 * )} {M3 ( 288873 26700 ) ( * 28161 )} {M2 ( 288981 28161 ) VIA23}
     {M2 ( 288873 28161 ) VIA23} {M3 ( 288873 26700 ) VIA34} {M3 ( 288981 28161 ) ( * 49185 )}}
    {{M3 ( 288981 26700 ) ( * 49185 )} {M3 ( 288981 26700 ) VIA34}}
    "the export SRAM's pin wd_in[104] (M4, y 26.700) is left on the net's M3 at x 288.981, the track next
     to the macro, in place of an M3 at x 288.873 and an M2 jog on y 28.161 whose VIA23 pad at x 288.981
     stood 13 nm from the macro's M2 obstruction (run r31's one router violation, a metal spacing);
     drt::check_drc over 286-292 x 24-32 um reads that marker before the edit and none after"}
}
