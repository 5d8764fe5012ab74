# Clock wire RC for the tree builder
# The platform's clock wire resistance is the mean over all layers, about
# 2.7 times M5's. Our trunks run on M4 and M5, and with the stock value the
# buffers are placed too close together and the insertion delay grows.
set_wire_rc -clock -layer M5
