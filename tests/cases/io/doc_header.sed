# expect: the figures table header is
s/     - Model parameter/     - Parameter/
