# Supplies after global route

# Connect the supplies of repair buffers
log_cmd global_connect
