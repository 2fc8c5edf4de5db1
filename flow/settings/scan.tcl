# Scan settings

# Chains: four on clk, one on rx_clk, one on spi_sclk; stitched after placement, so none yet
set scan_chain_count 0
