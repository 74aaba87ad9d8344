set concealer_mode capture
source flow/concealer.sdc
