# Top router settings

# Turn off the crosstalk cures of nets into or over the partitions
set_signoff_parts -noise_cures 0
