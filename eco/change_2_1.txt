# Release 2.1 change list on release 2.0's routed database
#
# spare INSTANCE ROLE...            a spare cell taken into the logic
# chain INSTANCE CHAIN POSITION     a spare flop's place in a scan chain (0 is next to scan_in)
# pin INSTANCE PIN OLD NEW          one connection: the pin leaves net OLD and joins net NEW
#
# OLD or NEW is "-" for an unconnected pin. A NEW net that does not exist is made.

# frame_sync held for two cycles
# The flop holds the complement of frame_sync_held, because the spare flop has
# only QN: its OAI21 gives NOT(rst_n AND (start OR frame_sync)).
spare spare_c1r2_oai21_0 next state of the frame sync hold register, inverted
spare spare_c2r4_flop_0 frame sync hold register, QN drives frame_sync
chain spare_c2r4_flop_0 5 287
pin spare_c1r2_oai21_0 A1 spare_c1r2_low net688
pin spare_c1r2_oai21_0 A2 spare_c1r2_low net11749
pin spare_c1r2_oai21_0 B spare_c1r2_low net5550
pin spare_c1r2_oai21_0 Y - frame_sync_hold_d
pin spare_c2r4_flop_0 D spare_c2r4_low frame_sync_hold_d
pin spare_c2r4_flop_0 QN - frame_sync_hold
pin output11749 A net11749 frame_sync_hold

# Scan stitch of the hold register into chain 5
# The spare's clock leaf arrives about 32 ps after the lane's gated leaves at
# FF, so the flop takes its scan input behind the hold buffer of a nearby hop.
pin spare_c2r4_flop_0 SI spare_c2r4_low net18294
pin spare_c2r4_flop_0 SE spare_c2r4_low net11527
pin g_lane[1].u_cost_lane.error_triple[17]$_DFF_P_ SI net18294 frame_sync_hold

# ID revision 3: read data bit 0 is also 1 in an ID read
# hrdata[0] becomes NOT(_014869_ AND net11883), where the inverter _054242_
# gave NOT(_014869_) and net11883 is 0 exactly when ID is read.
spare spare_c9r4_nand2_0 hrdata[0] with ID bit 0 set
pin spare_c9r4_nand2_0 A spare_c9r4_high _014869_
pin spare_c9r4_nand2_0 B spare_c9r4_high net11883
pin _054242_ Y net11750 -
pin spare_c9r4_nand2_0 Y - net11750
