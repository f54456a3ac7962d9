# The second and third flops of chain 0 trade places in the record
3{h;d}
4G
