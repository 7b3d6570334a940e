# CARRY-OUT READERS
select -set alu_carry t:$alu %co1:+[CO] w:* %i
select -set alu_carry_readers @alu_carry %co1:-[CO] @alu_carry %d
chtype -set $__ECP5_ALU_CO_READ @alu_carry_readers %ci1 @alu_carry %i @alu_carry o:* %i %u %ci1:+[CO] t:$alu %i

# CARRY CHAINS
techmap -map scripts/ecp5_alu_map.v
chtype -map $__ECP5_ALU_CO_READ $alu
select -clear
