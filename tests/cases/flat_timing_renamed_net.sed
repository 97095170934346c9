# Rename the first net of the name map, or the first net with parasitics where there is no map, so that the SPEF
# names a net that the netlist does not have
/^\*NAME_MAP/{
n
s/^\(\*[0-9][0-9]*\) \(.*\)$/\1 \2_renamed/
}
0,/^\*D_NET /s/^\*D_NET \([^*][^ ]*\)/*D_NET \1_renamed/
