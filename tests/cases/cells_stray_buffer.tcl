# A buffer under a name that no step of the flow gives
odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] stray_buffer
