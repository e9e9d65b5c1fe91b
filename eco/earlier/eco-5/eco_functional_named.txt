net net5888
net net5151
net net5152
net u_encapsulator.out_data\[72\]
net _22327_
net _31869_
net net5884
net _31854_
