# Slice cells with too many SLVT
VERSION 5.8 ;
DESIGN mod_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
    - u_a INVx1_ASAP7_75t_L ;
    - u_b NAND2xp5_ASAP7_75t_L ;
    - u_c AND2x2_ASAP7_75t_L ;
    - u_d BUFx2_ASAP7_75t_L ;
    - u_e SDFHx1_ASAP7_75t_L ;
    - u_f SDFHx1_ASAP7_75t_L ;
    - u_g INVx1_ASAP7_75t_SL ;
    - u_h AO21x1_ASAP7_75t_SL ;
    - u_i BUFx3_ASAP7_75t_SL ;
    - u_j OR2x2_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
