# Each port of the change and the signal of the routed layout that it joins.
# port               kind         signal
clk                  spare_clock  -
column[0]            port         pair_data[0]
column[1]            port         pair_data[1]
column[2]            port         pair_data[2]
column[3]            port         pair_data[3]
column[4]            port         pair_data[4]
column[5]            port         pair_data[5]
column[6]            port         pair_data[6]
width_m1[0]          port         pair_data[16]
width_m1[1]          port         pair_data[17]
width_m1[2]          port         pair_data[18]
width_m1[3]          port         pair_data[19]
width_m1[4]          port         pair_data[20]
width_m1[5]          port         pair_data[21]
width_m1[6]          port         pair_data[22]
pair_valid           input        pair_valid
pair_ready           output       pair_ready
core_run             register     core_run
control_clear        register     u_registers.control_clear
status_read          decode       u_registers.read_address 0x008
read_data_8          register_d   u_registers.s_axi_rdata[8]
read_data_8_next     register_d   u_registers.s_axi_rdata[8]
tie_high             group_high   -
-                    swap_tie     u_registers.revision_bits[0]
-                    swap_tie     u_registers.revision_bits[1]
