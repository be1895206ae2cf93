kind,master,count
nand2,NAND2x1_ASAP7_75t_R,1
nor2,NOR2x1_ASAP7_75t_R,1
inv,INVx1_ASAP7_75t_R,2
ao21,AO21x1_ASAP7_75t_R,1
oa21,OA21x2_ASAP7_75t_R,1
xor2,XOR2x2_ASAP7_75t_R,1
flop,SDFHx1_ASAP7_75t_R,1
tiehi,TIEHIx1_ASAP7_75t_R,1
tielo,TIELOx1_ASAP7_75t_R,1
