# the port axil_bvalid through an inverter, the logic that reads its net unchanged
s/(\s*axil_bvalid\s*)/(axil_bvalid_held)/g
/^\s*output axil_bvalid;/a\
  wire axil_bvalid_held;\
  sg13g2_inv_1 planted_fault (.A(axil_bvalid_held), .Y(axil_bvalid));
