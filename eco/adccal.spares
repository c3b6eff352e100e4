# Release 1.2 metal-only change of the top on release 1.1's spare cells
#
#   use  SPARE PIN=NET ...          the listed pins leave the cluster's tie net or get a net; the rest stay tied
#   move INST  PIN NEW_NET OLD_NET  a pin of a release 1.1 cell leaves OLD_NET for NEW_NET
#
# Nets named patch_* are new. The others are release 1.1's nets, the registers' QN outputs or buffered copies:
#   _07560_       core_addr[5:2] == 3            _09977_  CORE_EXEC, no image access, a write
#   net2192       no image answer (not CORE_IMAGE with image_done)       _07513_  core_write
#   net2238, net2237, net2235  core_wdata[12], [13], [15] inverted      net2077  core_wdata[14]
#   _00788_, _00789_, _00790_, net2596  align_err_seen[0..3] inverted
#   net2348, net2349, net2341  rst_n of the core side
#   net1840, net1841, net1842  answer_data[12..14] next value; _07499_  answer_data[15] next value, ahead of place1843
#   _04016_       apb_prdata[4] next value       _11723_  APB access starts (psel, not ready, not waiting)
#   _11735_       address not ID                 _11753_  not a write     net2320  presetn

# Status read and write decode, beside the register read mux
# The read term leaves out the state and image tests, because the answer register's clock gate is open only
# in CORE_EXEC without an image access or when an image access ends, and the synthesised mux tests the latter alone.
use spare_21_nand2_0   A=_07560_ B=net2192 Y=patch_status_select_n                                      # STATUS address, no image answer
use spare_21_nor2_0    A=patch_status_select_n B=_07513_ Y=patch_status_read                            # STATUS read
use spare_21_buf_0     A=patch_status_read Y=patch_status_read_west                                     # to the answer registers
use spare_07_nand2_0   A=_09977_ B=_07560_ Y=patch_status_write_n                                       # STATUS write
use spare_07_buf_0     A=patch_status_write_n Y=patch_status_write_east_n                               # to the flags of lanes 1 and 2

# ALIGN_ERR bit 12, lane 0
use spare_06_nor2_0    A=patch_status_write_n B=net2238 Y=patch_clear_0                                 # write 1 to bit 12
use spare_06_nor2_1    A=patch_flag_0_n B=patch_clear_0 Y=patch_keep_0                                  # set and not cleared
use spare_06_inv_0     A=_00788_ Y=patch_seen_0                                                         # lane 0 pulse
use spare_06_ao22_0    A1=net2348 A2=patch_seen_0 B1=net2348 B2=patch_keep_0 Y=patch_flag_0_next        # set or keep, out of reset
use spare_06_dffhqn_0  CLK=clknet_leaf_33_clk_core_regs D=patch_flag_0_next QN=patch_flag_0_n           # align_err_flag[0]
use spare_06_inv_1     A=patch_flag_0_n Y=patch_flag_0_local                                            # bit 12 to the read path
use spare_06_buf_0     A=patch_flag_0_local Y=patch_flag_0                                              # to the answer register

# ALIGN_ERR bit 13, lane 1
use spare_08_nor2_0    A=patch_status_write_east_n B=net2237 Y=patch_clear_1                            # write 1 to bit 13
use spare_08_nor2_1    A=patch_flag_1_n B=patch_clear_1 Y=patch_keep_1                                  # set and not cleared
use spare_08_inv_0     A=_00789_ Y=patch_seen_1                                                         # lane 1 pulse
use spare_08_ao22_0    A1=net2349 A2=patch_seen_1 B1=net2349 B2=patch_keep_1 Y=patch_flag_1_next        # set or keep, out of reset
use spare_08_dffhqn_0  CLK=clknet_leaf_29_clk_core_regs D=patch_flag_1_next QN=patch_flag_1_n           # align_err_flag[1]
use spare_08_inv_1     A=patch_flag_1_n Y=patch_flag_1_local                                            # bit 13 to the read path
use spare_08_buf_0     A=patch_flag_1_local Y=patch_flag_1                                              # to the answer register

# ALIGN_ERR bit 14, lane 2
# The inverted write data of bit 14 does not reach this side, so a NAND2 with its inputs joined inverts it.
use spare_22_nand2_0   A=net2077 B=net2077 Y=patch_write_data_14_n                                      # write data bit 14 inverted
use spare_22_nor2_0    A=patch_status_write_east_n B=patch_write_data_14_n Y=patch_clear_2              # write 1 to bit 14
use spare_22_nor2_1    A=patch_flag_2_n B=patch_clear_2 Y=patch_keep_2                                  # set and not cleared
use spare_22_inv_0     A=_00790_ Y=patch_seen_2                                                         # lane 2 pulse
use spare_22_ao22_0    A1=net2341 A2=patch_seen_2 B1=net2341 B2=patch_keep_2 Y=patch_flag_2_next        # set or keep, out of reset
use spare_22_dffhqn_0  CLK=clknet_leaf_18_clk_core_regs D=patch_flag_2_next QN=patch_flag_2_n           # align_err_flag[2]
use spare_22_inv_1     A=patch_flag_2_n Y=patch_flag_2_local                                            # bit 14 to the read path
use spare_22_buf_0     A=patch_flag_2_local Y=patch_flag_2                                              # to the answer register

# ALIGN_ERR bit 15, lane 3
use spare_07_nor2_0    A=patch_status_write_n B=net2235 Y=patch_clear_3                                 # write 1 to bit 15
use spare_07_nor2_1    A=patch_flag_3_n B=patch_clear_3 Y=patch_keep_3                                  # set and not cleared
use spare_07_inv_0     A=net2596 Y=patch_seen_3                                                         # lane 3 pulse
use spare_07_ao22_0    A1=net2348 A2=patch_seen_3 B1=net2348 B2=patch_keep_3 Y=patch_flag_3_next        # set or keep, out of reset
use spare_07_dffhqn_0  CLK=clknet_leaf_28_clk_core_regs D=patch_flag_3_next QN=patch_flag_3_n           # align_err_flag[3]
use spare_07_inv_1     A=patch_flag_3_n Y=patch_flag_3                                                  # bit 15 to the read path

# Read data of bits 12 to 15 into answer_data, each the old value or the flag on a STATUS read
use spare_19_ao22_0    A1=net1840 A2=net1840 B1=patch_status_read_west B2=patch_flag_0 Y=patch_answer_12# old value, or bit 12 on a STATUS read
move u_apb_regs.answer_data[12]$_DFF_P_  D patch_answer_12 net1840                                      # answer register takes the new value
use spare_02_ao22_0    A1=net1841 A2=net1841 B1=patch_status_read_west B2=patch_flag_1 Y=patch_answer_13# old value, or bit 13 on a STATUS read
move u_apb_regs.answer_data[13]$_DFF_P_  D patch_answer_13 net1841                                      # answer register takes the new value
use spare_20_ao22_0    A1=net1842 A2=net1842 B1=patch_status_read_west B2=patch_flag_2 Y=patch_answer_14# old value, or bit 14 on a STATUS read
move u_apb_regs.answer_data[14]$_DFF_P_  D patch_answer_14 net1842                                      # answer register takes the new value
use spare_21_ao22_0    A1=_07499_ A2=_07499_ B1=patch_status_read B2=patch_flag_3 Y=patch_answer_15     # old value, or bit 15 on a STATUS read, ahead of the buffer
move place1843                           A patch_answer_15 _07499_                                      # buffer to the register takes the new value

# ID bit 4, the metal revision, on a read of ID in PCLK
use spare_00_nand2_0   A=_11753_ B=net2320 Y=patch_id_write_n                                           # a write, or in reset
use spare_00_nor2_0    A=_11735_ B=patch_id_write_n Y=patch_id_read                                     # ID address, a read, out of reset
use spare_00_ao22_0    A1=_04016_ A2=_04016_ B1=_11723_ B2=patch_id_read Y=patch_prdata_4               # old value, or 1 on a read of ID
move apb_prdata[4]$_SDFFE_PN0P_          D patch_prdata_4 _04016_                                       # read data register takes the new value
