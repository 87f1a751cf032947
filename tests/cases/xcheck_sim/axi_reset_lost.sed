# ============================================================================
# axi_reset_lost.sed  Synthesized netlist with the AXI domain never reset
# ============================================================================
s/\.RESET_B(axi_rst_sync_n)/.RESET_B(1'b1)/
