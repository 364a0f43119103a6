
# A write-protect input that the chip does not have.
set_input_delay -clock sclk -max 20.0 [get_ports spi_wp_n]
