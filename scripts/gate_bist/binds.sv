// Monitors in the macro models and the testbench
bind RM_IHPSG13_1P_1024x32_c2_bm_bist march_monitor #(.ADDR_BITS(10)) u_march (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist march_monitor #(.ADDR_BITS(8)) u_march (.*);
bind dbf_chip_tb bist_register_watch u_bist_register (.*);
