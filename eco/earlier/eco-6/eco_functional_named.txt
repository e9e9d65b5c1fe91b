net net5888
net net5151
net net5152
net u_encapsulator.out_data\[72\]
net _22327_
net _31869_
net net5884
net _31854_
net _32469_
net _05861_
net net6004
net _25403_
net _05904_
net _05906_
net _01424_
net _10166_
net _27468_
net net5092
net _25380_
net _06892_
net net4783
net _34708_
net _34682_
net _32317_
net _02138_
net _05912_
net net6344
net _20866_
net net5154
