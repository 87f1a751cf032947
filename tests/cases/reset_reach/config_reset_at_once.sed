# ============================================================================
# config_reset_at_once.sed  Configuration registers cleared by axi_rst_n again
# ============================================================================
/\.CLK(\\u_slow_control\.config_clk )/,/\.RESET_B(/ s/\.RESET_B([^)]*)/.RESET_B(axi_rst_sync_n)/
