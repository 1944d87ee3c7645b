# Top noise cures off

# Turn laypnr's noise cures off from global route on. Without a timing aim they
# buffer every net into a tile, or routed over one, to sharper edges than any
# slew limit asks. In run top_strip_3 they took 1,232 to 2,787 buffers in the
# top's repair at global route, where the same repair without them found no
# slew, capacitance or length to mend. Sign-off times no crosstalk, and no
# limit asks for these edges.
set_signoff_parts -noise_cures 0
