s/assign fcs_good     = crc == mac_crc_pkg::CRC_RESIDUE \&\& /assign fcs_good     = /
