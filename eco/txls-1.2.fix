# release 1.2: the write check of STATUS over the unused bits 7:5 and 31:11
#
# eco_087173 (OA331) gives the write error of all four registers. Its pin A3
# carried the OR of pwdata bits 15:11, 8 and 7:0 for STATUS, beside A1 (bits
# 31:16) and A2 (not STATUS). A3 now takes the OR of bits 15:11 and 7:5, made
# from three spare cells of cluster 1 out of released nets:
#   _031997_  OR of bits 15:12 (_087994_)
#   net1173   bit 11 (input1205)
#   _031952_  OR of bits 7:6 (_087952_)
#   net1198   bit 5 (input1230)
# eco_087172, which drove A3, keeps its place and inputs and loses its load.
# The spares are ones whose freed inputs the router could reach on M2 and M3:
# in the middle of the cluster the tie net's wires run over the inputs.

# spare cell, master, function taken
use spare_1_nor_4 NOR2x1_ASAP7_75t_R "bits 15:11 all 0"
use spare_1_nor_2 NOR2x1_ASAP7_75t_R "bits 7:5 all 0"
use spare_1_nand_7 NAND2x1_ASAP7_75t_R "a bit of 15:11 or 7:5 set"

# instance, pin, net it leaves (- for an open output), net it joins
move spare_1_nor_4 A spare_1_tie_lo _031997_
move spare_1_nor_4 B spare_1_tie_lo net1173
move spare_1_nor_4 Y - eco2_status_zero_15_11
move spare_1_nor_2 A spare_1_tie_lo _031952_
move spare_1_nor_2 B spare_1_tie_lo net1198
move spare_1_nor_2 Y - eco2_status_zero_7_5
move spare_1_nand_7 A spare_1_tie_lo eco2_status_zero_15_11
move spare_1_nand_7 B spare_1_tie_lo eco2_status_zero_7_5
move spare_1_nand_7 Y - eco2_status_unused_set
move eco_087173 A3 eco_030917 eco2_status_unused_set
