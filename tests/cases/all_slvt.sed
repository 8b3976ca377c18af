# Every standard cell swapped to its SLVT twin
s/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g
