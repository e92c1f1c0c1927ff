# the sites at the core edge in front of their pads where the tree stage pins the receive and SPI
# clock muxes, in um, lower-left corners
proc clock_mux_sites {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [[[$block findInst u_pad_spi_sclk.u_pad] findITerm p2c] getBBox]
    dict create \
        u_core.u_rx_clk_mux.u_mux [list [expr {double([$core xMin]) / $dbu + 5}] [expr {double([$core yMin]) / $dbu + 5}]] \
        u_core.u_spi_clk_mux.u_mux [list [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] \
            [expr {double([$core yMax]) / $dbu - 10}]]
}
