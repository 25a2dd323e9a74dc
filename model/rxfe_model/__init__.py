# Bit-exact rxfe model
