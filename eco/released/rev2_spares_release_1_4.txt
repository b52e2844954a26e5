# Revision 2's spare map on the 1.2 GHz grade's layout of releases 1.1 to 1.4, built up to commit
# 6eb813c, where it is eco/rev2_spares.txt and make eco-layout GRADE=1200 applies it. The grade's
# layout of release 1.5 names its nets otherwise, so neither the build nor CI reads this copy.
#
# Revision 2 of the 1.2 GHz grade: which spare cell becomes which gate, flop or buffer.
#
# Each line names an instance and the pins that it gets, as PIN=NET. A spare's input that is not
# listed stays on its group's tie cell. Nets named eco_* are new, every other net exists in the
# released layout and is tapped. The flow reads this file (make eco-layout) and nothing else decides
# the change.
#
# Result word compare, in the port strip beside the result port. The output register keeps QN, so
# q<i> is the complement of m_result_tdata[i] and 0x7FC0 means q6 to q14 low, q0 to q5 and q15 high.
# The tree alternates NOR2 (both inputs must be low) and NAND2 (both must be high), and the AOI22s
# stand in for a missing NOR2 or NAND2. Groups 1 and 17 take the first levels beside the registers
# (y = 3 to 11 um), group 5 the middle and group 12, the group nearest the ready port buffer, the
# valid register's QN and m_result_tready at the last gate.

# group 1 (x 1.5, y 10.8)
spare_1_nor_0   A=_00978_ B=_00979_ Y=eco_ones_6_7          # q6, q7
spare_1_nor_1   A=_00980_ B=_00981_ Y=eco_ones_8_9          # q8, q9
spare_1_aoi     A1=_00982_ A2=_00982_ B1=_00983_ B2=_00983_ Y=eco_ones_10_11  # NOR2 of q10, q11
spare_1_nand_0  A=_00972_ B=_00973_ Y=eco_zeros_0_1_n       # q0, q1
spare_1_nand_1  A=_00974_ B=_00975_ Y=eco_zeros_2_3_n       # q2, q3
spare_1_inv     A=_00987_ Y=eco_q15_n                       # bit 15 must be low

# group 17 (x 1.5, y 32.4)
spare_17_nor_0  A=_00984_ B=_00985_ Y=eco_ones_12_13        # q12, q13
spare_17_nor_1  A=_00986_ B=eco_q15_n Y=eco_ones_14_15      # q14, bit 15 low
spare_17_nand_0 A=_00976_ B=_00977_ Y=eco_zeros_4_5_n       # q4, q5
spare_17_nand_1 A=eco_ones_6_7 B=eco_ones_8_9 Y=eco_ones_6_9_n
spare_17_aoi    A1=eco_zeros_0_1_n A2=eco_zeros_0_1_n B1=eco_zeros_2_3_n B2=eco_zeros_2_3_n Y=eco_zeros_0_3

# group 5 (x 1.5, y 56.2)
spare_5_nand_0  A=eco_ones_10_11 B=eco_ones_12_13 Y=eco_ones_10_13_n
spare_5_nand_1  A=eco_ones_14_15 B=eco_zeros_0_3 Y=eco_upper_n
spare_5_nor_0   A=eco_ones_6_9_n B=eco_ones_10_13_n Y=eco_ones_6_13
spare_5_nor_1   A=eco_zeros_4_5_n B=eco_upper_n Y=eco_rest
spare_5_aoi     A1=eco_ones_6_13 A2=eco_rest Y=eco_word_n   # NAND2, B1 and B2 stay tied low

# group 12 (x 3.1, y 82.9): the event and the pending bit (clk_core)
spare_12_nor_0  A=eco_word_n B=_00837_ Y=eco_valid_word     # m_result_tvalid register's QN
spare_12_nand_0 A=eco_valid_word B=net2399 Y=eco_event_n    # m_result_tready after its port buffer
spare_12_nand_1 A=spare_12_flop_scan B=eco_event_n Y=eco_pending_next
spare_12_inv    A=eco_pending_next Y=eco_pending_next_n
spare_12_nor_1  A=eco_clear B=eco_pending_next_n Y=eco_pending_d
spare_12_flop   D=eco_pending_d                             # pending bit, QN on its scan net

# group 16 (x 3.1, y 106.1): the held bit (clk_core), loaded with the status word
spare_16_inv    A=eco_load Y=eco_load_n
spare_16_aoi    A1=eco_load A2=eco_pending_next_n B1=eco_load_n B2=spare_16_flop_scan Y=eco_held_d
spare_16_flop   D=eco_held_d                                # held bit, QN on its scan net
spare_16_buf    A=spare_16_flop_scan Y=eco_held_n           # relay of about 30 um to the capture

# group 6 (x 1.5, y 135.0): the status load into the core strip, and the capture
spare_6_buf     A=_06669_ Y=eco_load                        # load of the held word; relay of about 30 um
spare_6_inv     A=_06669_ Y=eco_load_n_apb
spare_6_nor_0   A=_06650_ B=eco_held_n Y=eco_capture        # capture of a held NAN
spare_6_nor_1   A=_06649_ B=eco_error_hold_n Y=eco_error_d  # APB reset

# group 19 (x 1.5, y 160.9): ERROR.NAN, its clear and the pending clear. Its flop moves to pclk.
spare_19_buf    A=apb_pwdata[1] Y=eco_pwdata_1              # port buffer of apb_pwdata[1]
spare_19_inv    A=eco_pwdata_1 Y=eco_pwdata_1_n
spare_19_nand_0 A=_08152_ B=_08137_ Y=eco_error_write_n     # ERROR selected, strobed write access
spare_19_nor_0  A=eco_error_write_n B=eco_pwdata_1_n Y=eco_error_clear
spare_19_nor_1  A=spare_19_flop_scan B=eco_error_clear Y=eco_error_keep
spare_19_aoi    A1=eco_capture A2=eco_capture B1=eco_error_keep B2=eco_error_keep Y=eco_error_hold_n
spare_19_nand_1 A=eco_load_n_apb B=net4798 Y=eco_clear      # load or core reset; about 80 um down
spare_19_flop   D=eco_error_d CLK=clknet_leaf_0_pclk SI=_00952_

# group 2 (x 3.1, y 183.1): read data of ERROR.NAN and of the new ID
spare_2_nor_0   A=_08316_ B=_08329_ Y=eco_read_0            # ID bit 0 now 0
spare_2_buf     A=apb_pwrite Y=eco_pwrite                   # second port buffer of apb_pwrite
spare_2_nor_1   A=eco_pwrite B=_08153_ Y=eco_read_error     # read of ERROR
spare_2_inv     A=spare_19_flop_scan Y=eco_error
spare_2_aoi     A1=eco_read_error A2=eco_error B1=_08329_ B2=_08329_ Y=eco_read_1_n
spare_2_nand_0  A=_08157_ B=eco_read_1_n Y=eco_read_1      # ID bit 1 now 1, ERROR.NAN

# existing cells that change one connection
u_apb.apb_prdata[0]$_DFFE_PP_  D=eco_read_0
u_apb.apb_prdata[1]$_DFFE_PP_  D=eco_read_1

# scan: the moved flop leaves its clk_core chain, which closes around it, and joins the pclk chain
# after u_crossing.apb_groups[14]
spare_2_flop    SI=_00004_
u_crossing.apb_groups[15]$_DFFE_PP_  SI=spare_19_flop_scan
