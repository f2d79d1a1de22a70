vireo-tun cabin-display hub
===========================

.. toctree::
   :maxdepth: 1

   spec
   tunnel
   tunnel_model
   units
   interface
   pins
   io_timing
   queue_manager
   mac
   display_rx
   crossings_lib
   camera_path
   separator
   reassembler
   mac_tx
   fragmenter
   register_bus
   supervisor
   cmodel
   sim_models
   verification
   design_review
