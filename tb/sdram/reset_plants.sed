# Reset bench plants

# Declare the switch (+plant=N) after the port list
/^);$/a\
\
    integer plant;\
\
    initial if (!$value$plusargs("plant=%d", plant)) plant = 0;

# Accept while a client asks (1), or whenever the command FIFO has room (2)
s/accepting = port_up && fifo_cmd_ready;/accepting = plant == 1 || (port_up || plant == 2) \&\& fifo_cmd_ready;/

# Raise the write data ready of client 0 with no write pending (3)
s/wdata_ready\[0\] = !write_port_rst && write_pending &&/wdata_ready[0] = !write_port_rst \&\& (write_pending || plant == 3) \&\&/

# Pass the read FIFO's stale word on error words (4)
s/rdata <= read_losing ? 64'd0/rdata <= read_losing \&\& plant != 4 ? 64'd0/

# Report the far reset as a level (5), or never (7)
s/sdram_reset_seen <= far_reset && !far_reset_seen;/sdram_reset_seen <= far_reset \&\& plant != 7 \&\& (!far_reset_seen || plant == 5);/

# Report the far reset of power-up (6)
s/far_reset_seen <= 1'b1;/far_reset_seen <= plant != 6;/

# Keep init_done through a controller reset (8)
s/init_done <= 1'b0;/init_done <= init_done \&\& plant == 8;/
