s/pin("mosi")/pin("spi_mosi")/
