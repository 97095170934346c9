# Engine port 2 on the east edge with the release partition's ports
dict set port_edges eng2 right
