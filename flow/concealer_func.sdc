set concealer_mode func
source flow/concealer.sdc
