# Deliberate bad input: SLVT past its share and one macro (python3 scripts/cell_mix.py --levels tests/cases/cell_mix_slvt.def tests/cases/cell_mix_slvt.def)
VERSION 5.8 ;
DESIGN txs_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_1 INVx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - u_2 NAND2x1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_4 fakeram_256x64 + PLACED ( 0 2160 ) N ;
    - u_5 TAPCELL_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
