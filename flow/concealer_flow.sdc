set concealer_mode flow
source flow/concealer.sdc
