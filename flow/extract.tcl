# Parasitics of a routed database, in a session of its own.
# extract_parasitics rewrites every wire of the session's database and drops the router's patches
# (the M2 and M3 shapes that it adds for minimum area and notches), so a stage that goes on to write
# its database extracts here, from a snapshot, and reads the SPEF back. Run r25's ECO stage extracted
# in its own session: its 5_3_eco.odb kept none of the 267,873 patches of its 5_2_route.odb, and
# sign-off's drc then found 43,662 V1.M2.EN.2 markers on 175 of 875 windows (stacked V1 and V2 cuts
# whose M2 had lost its patch).
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
