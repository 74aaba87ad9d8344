set concealer_mode shift
source flow/concealer.sdc
