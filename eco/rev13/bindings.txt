# Each port of the change and the signal of the routed layout that it joins.
# port                 kind           signal
clk                    spare_clock    -
tie_high               group_high     -
core_run               register       core_run
move                   clock_enable   u_queue.head_first_column
column[0]              register       u_queue.arrival[0]
column[1]              register       u_queue.arrival[1]
column[2]              register       u_queue.arrival[2]
column[3]              register       u_queue.arrival[3]
column[4]              register       u_queue.arrival[4]
column[5]              register       u_queue.arrival[5]
column[6]              register       u_queue.arrival[6]
width_m1[0]            register       u_queue.arrival[14]
width_m1[1]            register       u_queue.arrival[15]
width_m1[2]            register       u_queue.arrival[16]
width_m1[3]            register       u_queue.arrival[17]
width_m1[4]            register       u_queue.arrival[18]
width_m1[5]            register       u_queue.arrival[19]
width_m1[6]            register       u_queue.arrival[20]
row_zero               register_d     u_queue.head_first_row
first_row              register       u_queue.head_first_row
last_column            register       u_queue.head_last_column
first_row_next         register_d     u_queue.head_first_row
first_column_next      register_d     u_queue.head_first_column
last_column_next       register_d     u_queue.head_last_column
frame                  register       u_scheduler.reconstruction_frame
field_a                register       u_scheduler.reconstruction_field[0]
intra_bottom           register       u_intra.taken_bottom
intra_top_1            register_d     u_intra.located_d_lanes[1]
intra_bottom_1         register_d     u_intra.located_d_lanes[5]
intra_top_1_next       register_d     u_intra.located_d_lanes[1]
intra_bottom_1_next    register_d     u_intra.located_d_lanes[5]
vector_bottom          register       u_vector.taken_bottom
vector_top_1           register_d     u_vector.located_d_lanes[1]
vector_bottom_1        register_d     u_vector.located_d_lanes[9]
vector_top_5           register_d     u_vector.located_d_lanes[5]
vector_bottom_5        register_d     u_vector.located_d_lanes[13]
vector_top_1_next      register_d     u_vector.located_d_lanes[1]
vector_bottom_1_next   register_d     u_vector.located_d_lanes[9]
vector_top_5_next      register_d     u_vector.located_d_lanes[5]
vector_bottom_5_next   register_d     u_vector.located_d_lanes[13]
-                      swap_tie       u_registers.revision_bits[0]
