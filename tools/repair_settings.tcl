# Repair settings of the router

# Turn off the crosstalk cures of repair, because no limit of this block asks
# for them and they can fill the rows with buffers. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
