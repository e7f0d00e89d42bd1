# Outline of noise_cut_met at LANES=16 with the R and L flavors, from release 1.0
# The figures are copied by hand from release 1.0's floorplan report and layout. The pin regions
# are the ones that release's floorplan derived from this die, core and macro row, rounded to
# 1 nm. Lengths are in um, and a macro's place is the lower-left corner of its box.
set outline {
    die {0.000 0.000 187.272 128.520}
    core {1.080 1.080 186.192 127.440}
    rows 468
    sites 3428

    macros {
        {g_channel\[0\].u_channel.u_macro_a.u_macro} {MY 1.080 85.440}
        {g_channel\[0\].u_channel.u_macro_b.u_macro} {R0 25.800 85.440}
        {g_channel\[1\].u_channel.u_macro_a.u_macro} {MY 44.680 85.440}
        {g_channel\[1\].u_channel.u_macro_b.u_macro} {R0 69.400 85.440}
        {g_channel\[2\].u_channel.u_macro_a.u_macro} {MY 88.280 85.440}
        {g_channel\[2\].u_channel.u_macro_b.u_macro} {R0 113.000 85.440}
        {g_channel\[3\].u_channel.u_macro_a.u_macro} {MY 131.880 85.440}
        {g_channel\[3\].u_channel.u_macro_b.u_macro} {R0 156.600 85.440}
    }

    keepout {157.272 0.000 187.272 30.000}

    pins {
        west {left 3.080 83.440}
        east {right 32.000 126.520}
        north {top 156.600 185.272}
        chain0 {top 2.080 26.525}
        chain1 {top 28.525 52.969}
        chain2 {top 54.969 79.414}
        chain3 {top 81.414 105.858}
        chain4 {top 107.858 132.303}
        chain5 {top 134.303 158.747}
        chain6 {top 160.747 185.192}
    }
}
