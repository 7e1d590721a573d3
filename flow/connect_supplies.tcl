# Cells added by repair join VDD and VSS by the grid's own connection rules.
global_connect
